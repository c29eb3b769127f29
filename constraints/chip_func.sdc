# ============================================================================
# chip_func.sdc
# Chip constraints in function mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports core_clk]

# ----------------------------------------------------------------------------
# smp_clk
# ----------------------------------------------------------------------------

create_clock -name smp_clk -period 25.0 [get_ports smp_clk]

# ----------------------------------------------------------------------------
# Result clocks
# ----------------------------------------------------------------------------

# The gate's output pin by its name in the flat netlist; synthesis, which
# keeps the modules, gives its own name first
if {![info exists res_gate]} { set res_gate u_core.u_egress.u_res_clk_gate.u_cell/GCLK }

# The divided clock is defined on the clock gate behind the divider register,
# since the tree builder stops on a clock defined on the register's own output
create_generated_clock -name res_clk_div -source [get_ports core_clk] -divide_by 4 \
    [get_pins $res_gate]

# Forwarded to the host: result bus budgets count from this pin
create_generated_clock -name res_clk -source [get_pins $res_gate] \
    -divide_by 1 [get_ports res_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan is off in function: the flops capture their data inputs and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low in function, so the sample and result domains run on their own clocks
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossings between smp_clk and core_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer (FIFO Gray pointers, credit grant and drop toggles, sample reset
# request and acknowledge) or is FIFO data qualified by a synchronized pointer.
# Each is bounded to 9 ns of data delay, under one core cycle, so that the
# bits of a Gray pointer reach their synchronizer within one cycle of each
# other, and has no hold check, since the capture edge has no fixed phase.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/chip_ports.sdc

# ----------------------------------------------------------------------------
# Sample bus
# ----------------------------------------------------------------------------

# The host launches I on the rising and Q on the falling edge of smp_clk,
# each 1 ns to 6 ns after its edge
set sample_data [get_ports smp_data*]
set_input_delay -clock smp_clk -max 6.0 $sample_data
set_input_delay -clock smp_clk -min 1.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -max 6.0 -add_delay $sample_data
set_input_delay -clock smp_clk -clock_fall -min 1.0 -add_delay $sample_data

# The host synchronizes smp_credit, so only its settling time counts: half a
# sample period keeps a fall within the sample cycle that the credit round
# trip counts on
set_output_delay -clock smp_clk -max 12.5 [get_ports smp_credit]
set_output_delay -clock smp_clk -min 0.0  [get_ports smp_credit]

# ----------------------------------------------------------------------------
# Result bus
# ----------------------------------------------------------------------------

# Bytes leave on the falling edge of res_clk and the host samples them on the
# rising edge; res_ready is sampled on the rising edge
set_output_delay -clock res_clk -max 16.0 [get_ports res_data*]
set_output_delay -clock res_clk -min -2.0 [get_ports res_data*]
set_input_delay  -clock res_clk -max 18.0 [get_ports res_ready]
set_input_delay  -clock res_clk -min 0.0  [get_ports res_ready]

# ----------------------------------------------------------------------------
# Status pins
# ----------------------------------------------------------------------------

# irq, ovf and busy are levels that the host reads without a clock of its
# own. Each must settle within two core cycles of the edge that launched it,
# pad and board load included: the pad alone takes 5.5 ns at 10 pF.
set status [get_ports {irq ovf busy}]
set_output_delay -clock core_clk -max 0.0 $status
set_output_delay -clock core_clk -min 0.0 $status
set_multicycle_path 2 -setup -to $status
set_multicycle_path 1 -hold  -to $status

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a two-flop
# synchronizer in each clock domain. Its wire to those synchronizers is
# bounded to 9 ns, under one core cycle, and it has no removal check, since
# the release has no phase to either clock.
set_max_delay 9.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# In function the chains hold data flops' outputs at scan_out, which takes
# the status pins' budget over two cycles. scan_in reaches only the lanes'
# idle scan inputs, and scan_en is held.
set_input_delay  -clock core_clk -max 0.0 [get_ports {scan_in* scan_en}]
set_input_delay  -clock core_clk -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock core_clk -max 0.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]

# Each chain ends at the last top-level flop of its quadrant, which the host
# never samples in function. That flop can sit far from its pad, and the
# wire and the pad at the board load take more than one core cycle, so the
# path gets two.
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold  -to [get_ports scan_out*]
