#!/usr/bin/env bash
# eqcheck of a slice netlist against the RTL: tools/equiv/rsb_slice.sh NETLIST OUT_DIR THREADS RTL_FILES..
# Scan is compared in functional mode (scan_en held low); the scan outputs are taken off both sides.
set -euo pipefail
netlist=$1
out=$2
threads=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
synth_dir=$(dirname "$(realpath "build/rsb_slice/synth/rsb_slice.v")")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/inputs" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/inputs"

# slow-corner views of every cell, the register file last
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$kit/fakeregfile_128x64.lib")

# reference without the scan outputs
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top rsb_slice "${lib_flags[@]}" --remove-port scan_out -o "$out/inputs/reference.v" "$@" \
  > "$out/reference.log" 2>&1

# netlist with the scan outputs turned into wires
python3 - "$netlist" "$out/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + sep + rest)
PYTHON

cp -r "$synth_dir/hints" "$out/inputs/hints"
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" "$here/rsb_slice.job.in" > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
