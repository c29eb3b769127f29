# ============================================================================
# checks.mk
# Simulator command lines of the project's own checks
# ============================================================================

CHECKS_THREADS := 2

# The check's script fills in {top}, {files} (a list of sources) and
# {plusargs}. Timing checks stay off: with zero delays, the kit models'
# setup and hold checks would set registers to X on every clock edge.
CHECKS_SIM := poppy sim --threads $(CHECKS_THREADS) --seed 1 -nospecify --timescale 1ns/1ps \
              --top {top} -f {files} {plusargs}
