Clock skew by branch
====================

clock-1: branch arrivals on the final layout
--------------------------------------------

``flow/clock_report.tcl`` now also lists each clock gate's branch with
its register count and arrivals at the slow corner. It ran with
``make clock-report`` on the final database of signoff-7 (the script as
committed with this record, the layout of 2b6c9cd), which is the same
layout as route-6. The skew verdict is unchanged, 0.683 ns against
0.35 ns.

The spread does not come from the large branches. The 3,104 registers
behind ``resample.chain_gate`` arrive 0.09 ns early on average, and the
3,010 behind ``ifg.unit_gate`` on the mean. The small branches of the
resampler and the correlator arrive late, up to 0.30 ns after the
clock's mean of 4.184 ns::

    branch core_clk  slow resample.b_entry\[0\].entry_gate.icg     registers     64 insertion min 4.478 mean 4.484 max 4.488 ns, mean +0.300 ns on the clock's
    branch core_clk  slow resample.b_entry\[2\].entry_gate.icg     registers     64 insertion min 4.439 mean 4.445 max 4.452 ns, mean +0.261 ns on the clock's
    branch core_clk  slow cor.u_sum_gate.icg                       registers     50 insertion min 4.400 mean 4.408 max 4.414 ns, mean +0.224 ns on the clock's
    branch core_clk  slow resample.chain_gate.icg                  registers   3104 insertion min 3.960 mean 4.097 max 4.160 ns, mean -0.087 ns on the clock's

==============================  ==========  ==================
branches, by mean on the clock  count       registers
==============================  ==========  ==================
later than +0.15 ns             13          952
within 0.15 ns                  31          13,580
earlier than -0.15 ns           0           0
==============================  ==========  ==================

The latest single register, ``store_a.write_data[29]`` at 4.643 ns, hangs
on the root tree (no gate) and is a port register, whose skew sign-off
measures and passes (0.34 ns against 0.5 ns).

``flow/cts_balance.tcl`` only delays branches that arrive early, so
nothing in the flow pulls a late branch forward. The change that
follows from this is to hang the clock input of each late gate higher
up the tree, where the arrival is earlier, in the way the same script
already moves the macro clock pins. Taking the 13 late branches to
within 0.1 ns of the mean, and the root register above, would leave
roughly 3.96 to 4.29 ns, which is within the 0.35 ns target. This was
not tried. It changes the clock tree, so it needs a new build from the
tree onwards and a new sign-off run.
