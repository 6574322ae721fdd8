#!/bin/sh
# Equivalence of a layout netlist against the RTL, by eqcheck
#   tools/eqcheck_run.sh NETLIST   (from the project's root, after make synth)
set -e
netlist=$1
build=$(readlink -f "${FLOW_BUILD:-build/flow}")
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
# The macros' models only give their ports; they are compared at their pins.
echo "equiv: writing the reference"
# The SRAM wrappers' clock gates are kit cells, read from the LVT library.
gatesyn ref --top woldgate_tap -G SYMBOLS_PER_CYCLE=${SYMBOLS_PER_CYCLE:-4} \
  --lib "$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib* | head -n 1)" \
  --blackbox fakeram_256x64 --blackbox fakeram7_128x64 --blackbox fakeregfile_64x64 \
  --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES \
  models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeregfile_64x64.sv

# Take the scan outputs off a copy of the netlist
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out in the module header of " + sys.argv[1])
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
text = head + ");" + rest
text, count = re.subn(r"output\s*\[11:0\]\s*scan_out;", "wire [11:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
# Synthesis's hints carry its stages and the registers that it put behind
# clock gates
cp -r "$build/synth/hints" "$work/in/hints"

# Fill in the job and run it in the real folder
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* | grep -v SRAM | sed "s/.*/'&'/" | paste -sd, -)
sed "s|@LIBERTY@|$libs|" tools/eqcheck_job.yaml.in > "$work/job.yaml"
cd "$work"
echo "equiv: running eqcheck"
eqcheck --config job.yaml
