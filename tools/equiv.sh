#!/bin/sh
# Prove a netlist equal to the RTL with scan held off.
# Usage: tools/equiv.sh TOP NETLIST WORK SOURCES...
# EQUIV_HINTS may name the synthesis stages folder of the netlist, which guides the search.
set -e
top=$1
netlist=$2
work=$(realpath -m "$3")
shift 3
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=""
for vt in RVT LVT SLVT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*; do
            libs="$libs $lib"
        done
    done
done
libs="$libs $platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeregfile_128x64.lib"
boxes=""
if [ "$top" = vqc_top ]; then
    boxes="--blackbox vqc_slice"
fi

rm -rf "$work"
mkdir -p "$work/in"
lib_words=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
done
gatesyn ref --top "$top" $lib_words $boxes --remove-port scan_out -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# The chains' outputs are left off both designs; taps and fill have no function.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;\s*$", r"  wire \1scan_out;", text, count=1, flags=re.M)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

hints=""
if [ -n "$EQUIV_HINTS" ]; then
    cp -r "$EQUIV_HINTS" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

liberty=$(printf "'%s', " $libs | sed 's/, $//')
clocks="'clk'"
extra=""
if [ "$top" = vqc_top ]; then
    clocks="'clk', 'tck'"
    extra="control_rule: off"
fi
# The reference leaves x where the RTL reads a 24-entry array past its end, at indices that
# never occur; golden_x dont_care lets such an x take the netlist's value.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
budget_wall_s: 1500
threads: 8
report_json: 'report.json'
log_file: 'equiv.log'
$extra
$hints
YAML
cd "$work"
eqcheck --config job.yaml
