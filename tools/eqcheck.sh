#!/bin/bash
# ---------------------------------------------------------------------------
# eqcheck.sh
# eqcheck job of a netlist against the RTL
# ---------------------------------------------------------------------------

# tools/eqcheck.sh LEVEL NETLIST STAGES WORK_DIR SOURCES..
set -euo pipefail

level=$1
netlist=$2
stages=$3
work_dir=$4
shift 4
sources=("$@")

# eqcheck refuses paths through a symbolic link (build is one) and inputs
# in its own working folder, so it runs in the real folder, inputs below.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work"/*
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    done
done
case $level in
    bce_bank)    libs+=("$lib_dir/fakeregfile_128x64.lib") ;;
    bce_tracker) libs+=("$lib_dir/fakeregfile_64x64.lib") ;;
    *)           echo "eqcheck.sh: no job for level $level" >&2; exit 2 ;;
esac

# ---- Reference ----------------------------------------------------------------

# The RTL ties scan_out low and the layout stitches it, so it is compared
# on neither side
gatesyn ref --top "$level" --threads 4 $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "${sources[@]}"

# ---- Candidate ------------------------------------------------------------------

# Drop scan_out from the port list and keep its nets as wires
python3 - "$netlist" "$work/in/netlist.v" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module ")
open_at = text.index("(", start)
close_at = text.index(");", open_at)
ports = [name.strip() for name in text[open_at + 1:close_at].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck.sh: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:open_at + 1] + ",\n    ".join(ports) + text[close_at:]
text, count = re.subn(r"^(\s*)output(\s[^;]*\bscan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck.sh: no output declaration of scan_out")
open(sys.argv[2], "w").write(text)
SCRIPT
cp -r "$stages" "$work/in/stages"

# ---- Job ---------------------------------------------------------------------------

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof; 2 (no answer) can hide a real difference
cd "$work"
eqcheck --config job.yaml
