#!/bin/bash
# ---------------------------------------------------------------------------
# eqcheck.sh
# eqcheck job of a netlist against the RTL
# ---------------------------------------------------------------------------

# tools/eqcheck.sh LEVEL NETLIST STAGES WORK_DIR SOURCES..
set -Eeuo pipefail

# Every failure before the proof exits 2, so that only eqcheck can answer 1
trap 'exit 2' ERR
if [ $# -lt 5 ]; then
    echo "usage: eqcheck.sh LEVEL NETLIST STAGES WORK_DIR SOURCES.." >&2
    exit 2
fi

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
partitions=()
case $level in
    bce_bank)    libs+=("$lib_dir/fakeregfile_128x64.lib") ;;
    bce_tracker) libs+=("$lib_dir/fakeregfile_64x64.lib") ;;
    dunnart_bce) partitions=(bce_bank bce_tracker) ;;
    *)           echo "eqcheck.sh: no job for level $level" >&2; exit 2 ;;
esac
blackboxes=()
for partition in "${partitions[@]}"; do
    blackboxes+=(--blackbox "$partition")
done

# ---- Reference ----------------------------------------------------------------

# The RTL ties scan_out low or wires it to the partitions, and the layout
# stitches it, so it is compared on neither side. The top's partitions are
# boxes with the ports of their RTL.
gatesyn ref --top "$level" --threads 4 $(printf -- '--lib %s ' "${libs[@]}") \
    "${blackboxes[@]}" \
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

# ---- Partition scan inputs ---------------------------------------------------------

# The layout feeds each partition's scan_in pins from the scan port register
# of its chain, where the RTL wires them to the scan_in ports. A partition
# reads scan_in only while scan_en is high, and the job holds scan_en and
# scan_mode low, so these pins are tied low in both copies. Every other
# partition pin stays compared, scan_en and scan_mode included.
tie_scan_inputs() {
    python3 - "$1" "$2" "$work/in/reference.v.boxes" "${partitions[@]}" <<'SCRIPT'
import re
import sys

design, listing, boxes = sys.argv[1:4]
cells = sys.argv[4:]

def fail(message):
    print("eqcheck.sh: " + message, file=sys.stderr)
    sys.exit(2)

widths = {}
box_text = open(boxes).read()
for cell in cells:
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % cell, box_text, re.S)
    if module is None:
        fail("no box %s in %s" % (cell, boxes))
    port = re.search(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?scan_in\s*;", module.group(1))
    if port is None:
        fail("box %s has no input scan_in" % cell)
    widths[cell] = abs(int(port.group(1)) - int(port.group(2))) + 1 if port.group(1) else 1

text = open(design).read()
instance = re.compile(r"^\s*(%s)\s+([^\s(]+)\s*\(" % "|".join(cells), re.M)
pieces = []
tied = []
position = 0
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2)
    end = text.index(");", match.end())
    pin = re.compile(r"\.scan_in\s*\(").search(text, match.end(), end)
    if pin is None:
        fail("%s %s has no scan_in connection" % (cell, name))
    close = pin.end()
    depth = 1
    while depth:
        depth += {"(": 1, ")": -1}.get(text[close], 0)
        close += 1
    pieces += [text[position:pin.end()], "%d'b%s" % (widths[cell], "0" * widths[cell])]
    position = close - 1
    tied.append("%s %s" % (cell, name))
pieces.append(text[position:])
if not tied:
    fail("no partition instances in " + design)
open(design, "w").write("".join(pieces))
open(listing, "w").write("\n".join(sorted(tied)) + "\n")
SCRIPT
}

if [ ${#partitions[@]} -gt 0 ]; then
    tie_scan_inputs "$work/in/reference.v" "$work/tied_reference.txt"
    tie_scan_inputs "$work/in/netlist.v" "$work/tied_netlist.txt"
    if ! cmp -s "$work/tied_reference.txt" "$work/tied_netlist.txt"; then
        echo "eqcheck.sh: the partition instances differ between RTL and netlist" >&2
        diff "$work/tied_reference.txt" "$work/tied_netlist.txt" >&2
        exit 2
    fi
    echo "eqcheck.sh: scan_in tied low on $(wc -l < "$work/tied_netlist.txt") partition instances"
fi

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
exec eqcheck --config job.yaml
