.. ===========================================================================
.. first_synthesis_cells.rst
.. Cell count per unit at the first synthesis
.. ===========================================================================

===================================
First Synthesis: Cells per Unit
===================================

The counts below come from the first synthesis of both levels at the slow
corner: the lane alone with its RTL at commit bf0f99f (build/lane/synth,
cells_by_module.rpt), and the chip with the lanes as black boxes and its RTL
at commit 8a31dba (build/chip/synth). They are standard cells after synthesis, before scan,
clock tree and repair, buffers included. Submodules are counted with their
unit; the plan's estimates are given beside them.

=============================== ======== ========= ===========================
Unit                            Cells    Plan      Note
=============================== ======== ========= ===========================
ingress                         1,460    2,000     parser, FIFO, event assembly
capture_alloc                   1,637    2,000
bank_xbar with 8 bank_port      4,057    4,500
refine                          3,844    2,500     trackers 900, CORDIC 801
egress                          615      1,000
cfg_regs, timebase, status      520      700
wrappers, resets, core glue     877      300
chip level without lanes        13,010   13,000
swell_lane (one)                7,086    5,000     multipliers about 3,000
four lanes                      28,344   20,000
chip total                      41,354   33,000
=============================== ======== ========= ===========================

With 13,010 cells outside the lanes and 7,086 in each, the lane count whose
total comes nearest 33,000 is three (34,268 cells), against 41,354 for four.
Four lanes are kept: the Swell-Demod specification, section 6, shows that
three lanes transform 0.31 samples per cycle at SF9 against the bus's 0.388,
so the SF9 workload would throttle the host, and the plan fixes the lane count
at four. The planned size was corrected on these figures to about 41,400
cells (doc/spec.rst, section 1.0), so it is no longer listed as a miss.

The lane misses its 5,000-cell estimate because its three 16x17 multipliers
alone map to about 3,000 cells in this kit (no full-adder cell), and the
23-slot write delay holds 19 words of 32 bits in registers (1,058 registers
in all).
