# ---------------------------------------------------------------------------
# extract_spef.tcl
# Parasitics of one routed level at one corner
# ---------------------------------------------------------------------------

source flow/setup.tcl

set corner   $::env(CORNER)
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir

read_views_liberty $corner
read_db $build_dir/final.odb

# Written under a temporary name, so that a broken run leaves no file that
# looks complete
set spef $spef_dir/${level}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.partial
file rename -force $spef.partial $spef
