#!/bin/sh
# Equivalence of a layout netlist against the RTL, by eqcheck
#   tools/eqcheck_run.sh NETLIST   (from the project's root, after make synth)
set -e
netlist=$1
work=$(readlink -f build/flow)/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
gatesyn ref --top woldgate_tap -G SYMBOLS_PER_CYCLE=${SYMBOLS_PER_CYCLE:-4} \
  --lib "$PLATFORM_DIR"/lib/NLDM/fakeram_256x64.lib --lib "$PLATFORM_DIR"/lib/NLDM/fakeram7_128x64.lib \
  --lib "$PLATFORM_DIR"/lib/NLDM/fakeregfile_64x64.lib \
  --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES

# Take the scan outputs off a copy of the netlist
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"output\s*\[11:0\]\s*scan_out;", "wire [11:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r build/flow/synth/stages "$work/in/stages"

# Fill in the job and run it in the real folder
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* | grep -v SRAM | sed "s/.*/'&'/" | paste -sd, -)
sed "s|@LIBERTY@|$libs|" tools/eqcheck_job.yaml.in > "$work/job.yaml"
cd "$work"
echo "equiv: running eqcheck"
eqcheck --config job.yaml
