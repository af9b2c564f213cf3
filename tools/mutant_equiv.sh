#!/usr/bin/env bash
# ----------------------------------------------------------------------
# mutant_equiv.sh
# eqcheck of a changed RTL copy against the RTL
# ----------------------------------------------------------------------
# tools/mutant_equiv.sh DIR CHANGE, CHANGE one of lost_reset, bank10, ready_reset

set -euo pipefail

work=$1/$2
mkdir -p "$work"
rm -rf "$work/rtl" "$work/synth"
cp -r rtl "$work/rtl"

# ----------------------------------------------------------------------
# Changed copy
# ----------------------------------------------------------------------

# The first two are the sign-off's surviving mutants. The third loses
# the reset of in_ready, which the ports show, and must fail the rule.
case $2 in
  lost_reset)  sed -i "411s/if (rst) begin/if (1'b0) begin/" "$work/rtl/nf_unpacker.sv" ;;
  bank10)      sed -i '67s/enable <= write_valid | bank_read\[bank\];/enable <= write_valid | bank_read[bank] | (bank == 10);/' \
                 "$work/rtl/nf_sample_mem.sv" ;;
  ready_reset) sed -i "110s/in_ready   <= 1'b0;/in_ready   <= in_ready;/" "$work/rtl/nf_unpacker.sv" ;;
  *)           echo "unknown change $2"; exit 1 ;;
esac
if diff -r -q rtl "$work/rtl" > /dev/null; then
  echo "the change $2 did not apply"
  exit 1
fi

# ----------------------------------------------------------------------
# Synthesis of the copy and proof against the RTL
# ----------------------------------------------------------------------

gatesyn tools/synth.tcl "$work/synth" 4 constraints/needlefish_bf_1250.func.sdc "$work"/rtl/*.sv \
  > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

bash tools/equiv.sh --expect-difference "$work/proof" "$work/synth/needlefish_bf.synth.v" \
  "$work/synth/stages" 4 rtl/*.sv

# Every difference must lie on an SRAM macro's pin, so that no port of
# the block shows the change.
differences=$(grep -h 'Found difference for PO' "$work/proof/eqcheck.out" | sed 's/.*PO: //')
if [ -z "$differences" ] || grep -v -q '\.u_sram\.u_macro\.' <<< "$differences"; then
  echo "FAIL $2: a difference lies outside the SRAM macro pins"
  exit 1
fi
echo "pass $2: differences only at SRAM macro pins ($(wc -l <<< "$differences") reported)"
