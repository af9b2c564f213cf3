# ----------------------------------------------------------------------
# equiv.mk
# Command line of the equivalence check
# ----------------------------------------------------------------------

EQUIV_CHECK  = tools/equiv.sh
MUTANT_EQUIV = tools/mutant_equiv.sh

# A proof of a placed netlist takes about 15 s, so a run that reaches
# the budget is taken as a failure, never waited out.
export EQUIV_THREADS = 4
export EQUIV_BUDGET  = 600
