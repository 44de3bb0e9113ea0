#!/usr/bin/env bash
# ============================================================================
# equivalence.sh   Proof of a netlist against the RTL with eqcheck
# ============================================================================
set -euo pipefail

threads=$1
netlist=$2
work=$3
hints=$4
shift 4

platform="$FLOW_HOME/platforms/asap7/lib/NLDM"
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libraries+=("$platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for sram in fakeregfile_32x46 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x34 fakeram7_256x32; do
  libraries+=("$platform/$sram.lib")
done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")

# Both sides lose the scan outputs, which the RTL ties low and the stitched
# netlist gates by test_mode.
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
gatesyn ref --top alnasl_dse "${lib_words[@]}" --remove-port scan_out \
  -o "$work/inputs/reference.v" --findings "$work/findings.txt" "$@"
python3 tools/remove_output.py scan_out "$netlist" "$work/inputs/netlist.v"

hint_list=""
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/inputs/hints"
  hint_list="'inputs/hints'"
fi

# An x, undriven net or open case of the RTL may take any value in the
# netlist, which the findings of the reference tell.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/findings.txt"; then
  golden_x=dont_care
fi

liberty_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    tools/equivalence.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
