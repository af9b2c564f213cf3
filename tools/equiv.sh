#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------
# tools/equiv.sh [--expect-difference] DIR NETLIST STAGES LANES RTL_FILES..

set -euo pipefail

expect=equal
if [ "$1" = "--expect-difference" ]; then
  expect=different
  shift
fi
root=$(pwd -P)
work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
lanes=$4
shift 4
rtl_files=$(for file in "$@"; do realpath "$file"; done)

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf in job.yaml reference.log eqcheck.out eqcheck.log report.json
mkdir in

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for family in AO INVBUF OA SIMPLE; do
    libraries+=($lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz)
  done
done
for macro in fakeram7_256x32 fakeram7_128x64 fakeram7_256x256; do
  libraries+=("$lib_dir/$macro.lib")
done

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# scan_out is tied low in the RTL and driven by the chains in the
# netlist, so it is taken off both sides.
gatesyn ref --top needlefish_bf -G LANES="$lanes" \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v \
  $rtl_files > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^\s*output\s+\[15:0\]\s+scan_out;/ wire [15:0] scan_out;/m' \
  "$netlist" > in/netlist.v
if perl -0ne 'exit !(/^module\s+needlefish_bf\s*\(([^;]*)\);/m && $1 =~ /\bscan_out\b/ || /^\s*output.*\bscan_out;/m)' in/netlist.v; then
  echo "scan_out is still a port of the netlist copy"
  exit 1
fi

cp -r "$stages" in/stages

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-900}|" \
    "$root/tools/equiv.yaml" > job.yaml

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# Exit 0 is a proof, 1 a difference, 2 no answer within the budget, and
# 3 to 5 a refused input or a tool fault.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -E 'Found difference|Verdict' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true

if [ "$expect" = equal ]; then
  [ $status -eq 0 ] || echo "equivalence not proved, eqcheck exit $status (see $work/eqcheck.out)"
  exit $status
fi
if [ $status -ne 1 ]; then
  echo "the changed netlist was not found different, eqcheck exit $status"
  exit 1
fi
echo "the changed netlist is found different"
