Worst paths
===========

paths-1: setup and hold on the planned tree
-------------------------------------------

``flow/worst_paths.tcl`` was run on the final database of the base
variant at commit 0985a5d (the planned tree of runs/clock.rst, clock-4),
once for each corner with the SPEF that sign-off extracts (``make
views``), in mode func. It lists the 20 worst endpoints, setup at the
slow corner and hold at the fast corner, and the worst slack of each
port group. The same script ran on the database before the first ECO
round, with the parasitics that the round extracts.

The earlier figures come from the records. The excerpts of signoff-7 and
closure-1 were not kept, because the machine that held their build
folders was replaced, so the table gives their worst slack and the
grouping written down at the time.

============================  ==============  ==============  ==============  ==============
figure                        signoff-7       closure-1       this build,     this build,
                              (route-6 tree)  (planned tree)  before ECO      final
============================  ==============  ==============  ==============  ==============
worst setup, slow corner      +0.010 ns       +0.064 ns       +0.137 ns       +0.138 ns
worst hold, fast corner       +0.051 ns       +0.051 ns       -0.062 ns       +0.036 ns
setup paths from macro read   18 of 20        18 of 20        15 of 20        15 of 20
data into the unwrapper
============================  ==============  ==============  ==============  ==============

Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

The 20 paths fall into three groups.

* Map read port ``A_DOUT`` into the fill decision (6 paths, from +0.138
  ns). The map's read port now leads the unwrapper's registers by 0.39 ns
  (its target was 0.35 ns before), within the plan's 0.5 ns, and the read loop stays
  unregistered as the plan requires (review row R17).
* Map and queue port ``B_DOUT`` and queue ``A_DOUT`` into the head
  registers (9 paths, from +0.139 ns). The fill queue's read port leads
  by 0.20 ns, which took its paths from the top of the list (+0.010 ns
  on signoff-7) to +0.312 ns. The ``B`` ports of both macros are not
  led, because the same port writes the map and the queue. A lead there
  is the next lever if more margin is wanted.
* The resampler's azimuth taps into ``azimuth_back`` (5 paths, from
  +0.189 ns), 6.7 ns of logic in one stage.

The start arrival of a macro path holds the clock arrival and the
macro's clock-to-output of about 6.3 ns, so about 1.3 ns is left for
the logic after it.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

Before the first ECO round the worst hold paths were the image inputs
into the store write registers (-0.062 ns) and direct scan paths from a
register's output to the next register's scan input (-0.057 to
-0.030 ns). The round repairs hold on the extracted wires with a margin
of 0.05 ns. In the final layout the image and ready inputs keep
+0.036 to +0.052 ns, since their registers' clock arrives up to 0.16 ns
after the clock's mean, from which the input budgets count, and the
rest are register-to-register paths at the repair margin.

Excerpt of the final layout::

    paths: slack +0.138 start arrival 8.742 capture clock 2.197 path 1.336 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.state[12]$_DFF_PN0_/D
    paths: slack +0.139 start arrival 9.184 capture clock 2.231 path 0.936 from unwrap.phase_map.macro/B_DOUT[2] to unwrap.head_residue$_DFFE_PP_/D
    paths: slack +0.189 start arrival 3.088 capture clock 2.207 path 6.756 from resample.azimuth_taps[3]$_SDFF_PN0_/Q to resample.azimuth_back[44]$_DFF_P_/D
    paths: slack +0.190 start arrival 9.166 capture clock 2.227 path 0.905 from unwrap.phase_map.macro/B_DOUT[5] to unwrap.head_w[1]$_DFFE_PP_/D
    paths: slack +0.200 start arrival 9.163 capture clock 2.221 path 0.885 from unwrap.phase_map.macro/B_DOUT[4] to unwrap.head_w[0]$_DFFE_PP_/D
    paths: slack +0.247 start arrival 9.155 capture clock 2.228 path 0.860 from unwrap.phase_map.macro/B_DOUT[6] to unwrap.head_w[2]$_DFFE_PP_/D
    paths: slack +0.249 start arrival 8.742 capture clock 2.204 path 1.231 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.head_valid$_DFF_PN0_/D
    paths: slack +0.253 start arrival 9.221 capture clock 2.196 path 0.733 from unwrap.fill_queue.macro/B_DOUT[8] to unwrap.cut_end[8]$_DFFE_PP_/D
    paths: slack +0.257 start arrival 8.622 capture clock 2.205 path 1.323 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.tail_grow$_DFF_PN0_/D
    paths: slack +0.268 start arrival 8.622 capture clock 2.198 path 1.328 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.state[8]$_DFF_PN0_/D
    paths: slack +0.292 start arrival 8.742 capture clock 2.231 path 1.211 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.word_data[20]$_DFFE_PP_/D
    paths: slack +0.294 start arrival 3.088 capture clock 2.207 path 6.673 from resample.azimuth_taps[3]$_SDFF_PN0_/Q to resample.azimuth_back[43]$_DFF_P_/D
    paths: slack +0.304 start arrival 2.946 capture clock 2.207 path 6.778 from resample.azimuth_taps[2]$_DFF_P_/Q to resample.azimuth_back[40]$_DFF_P_/D
    paths: slack +0.312 start arrival 8.953 capture clock 2.201 path 0.938 from unwrap.fill_queue.macro/A_DOUT[12] to unwrap.head_k[3]$_DFFE_PP_/D
    paths: slack +0.342 start arrival 8.945 capture clock 2.201 path 0.923 from unwrap.fill_queue.macro/A_DOUT[7] to unwrap.head_cell[7]$_DFFE_PP_/D
    paths: slack +0.354 start arrival 9.188 capture clock 2.228 path 0.709 from unwrap.phase_map.macro/B_DOUT[7] to unwrap.head_w[3]$_DFFE_PP_/D
    paths: slack +0.379 start arrival 3.088 capture clock 2.179 path 6.638 from resample.azimuth_taps[3]$_SDFF_PN0_/Q to resample.azimuth_back[21]$_DFF_P_/D
    paths: slack +0.406 start arrival 8.742 capture clock 2.205 path 1.074 from unwrap.phase_map.macro/A_DOUT[1] to unwrap.pend_valid$_DFF_PN0_/D
    paths: slack +0.429 start arrival 2.946 capture clock 2.207 path 6.750 from resample.azimuth_taps[2]$_DFF_P_/Q to resample.azimuth_back[46]$_DFF_P_/D
    paths: slack +0.430 start arrival 9.163 capture clock 2.185 path 0.631 from unwrap.fill_queue.macro/B_DOUT[6] to unwrap.cut_end[6]$_DFFE_PP_/D
    ports: image streams in       max slack +0.595 ns from res_ready to results.store[146]$_DFFE_PP_/D
    ports: results and ready out  max slack +2.015 ns from regs.enable_sync.out$_DFF_PN0_/Q to img_a_ready
    ports: AHB-Lite in            max slack +4.923 ns from haddr[10] to regs.hrdata[1]$_DFFE_PN0P_/D
    ports: AHB-Lite out           max slack +8.912 ns from regs.hrdata[18]$_DFFE_PN0P_/Q to hrdata[18]
    ports: pass-through in        max slack +2.362 ns from pass_in_valid to pass.first_gate.icg/GATE
    ports: pass-through out       max slack +2.464 ns from pass.out_data[62]$_DFF_P_/Q to pass_out_data[62]
    ports: scan in                max slack +2.757 ns from scan_in[3] to resample.lines[66]$_DFF_P_/SCD
    ports: scan out               max slack +2.985 ns from results.store[240]$_DFFE_PP_/Q to scan_out[6]

    paths: slack +0.036 start arrival 0.996 capture clock 1.231 path 0.221 from res_ready to results.res_valid$_DFFE_PN0P_/D
    paths: slack +0.037 start arrival 0.996 capture clock 1.191 path 0.190 from img_b_data[24] to store_b.write_data[24]$_DFFE_PP_/D
    paths: slack +0.040 start arrival 0.996 capture clock 1.231 path 0.230 from img_a_data[9] to store_a.write_data[9]$_DFFE_PP_/D
    paths: slack +0.042 start arrival 0.996 capture clock 1.230 path 0.231 from img_a_data[13] to store_a.write_data[13]$_DFFE_PP_/D
    paths: slack +0.044 start arrival 0.996 capture clock 1.226 path 0.229 from img_a_data[3] to store_a.write_data[3]$_DFFE_PP_/D
    paths: slack +0.046 start arrival 0.996 capture clock 1.231 path 0.231 from img_b_data[22] to store_b.write_data[22]$_DFFE_PP_/D
    paths: slack +0.046 start arrival 0.996 capture clock 1.227 path 0.231 from img_a_data[16] to store_a.write_data[16]$_DFFE_PP_/D
    paths: slack +0.046 start arrival 0.996 capture clock 1.227 path 0.232 from img_a_data[18] to store_a.write_data[18]$_DFFE_PP_/D
    paths: slack +0.051 start arrival 1.189 capture clock 1.232 path 0.001 from cor.g_lane[1].u_lane.g_lag[4].lag_re[18]$_DFF_P_/Q to cor.tree_re_held[4]$_DFF_P_/SCD
    paths: slack +0.052 start arrival 0.996 capture clock 1.224 path 0.233 from img_a_data[12] to store_a.write_data[12]$_DFFE_PP_/D
    paths: slack +0.052 start arrival 0.996 capture clock 1.226 path 0.236 from img_a_data[19] to store_a.write_data[19]$_DFFE_PP_/D
    paths: slack +0.052 start arrival 1.093 capture clock 1.122 path 0.001 from ifg.pixel_imag[19]$_DFF_P_/Q to ifg.even_imag[19]$_DFF_P_/D
    paths: slack +0.052 start arrival 1.095 capture clock 1.124 path 0.001 from ifg.pixel_imag[28]$_DFF_P_/Q to ifg.even_imag[28]$_DFF_P_/D
    paths: slack +0.052 start arrival 1.170 capture clock 1.243 path 0.061 from cor.out_seq[16]$_DFF_P_/Q to patch_seq[16]$_DFFE_PP_/D
    paths: slack +0.053 start arrival 1.225 capture clock 1.239 path 0.002 from cor.b_next[129]$_DFF_P_/Q to store_b.cap_data0[1]$_DFF_P_/SCD
    paths: slack +0.053 start arrival 1.208 capture clock 1.231 path 0.004 from cor.peak_y[0]$_DFF_P_/Q to cor.post_tile[1]$_DFFE_PN0P_/SCD
    paths: slack +0.053 start arrival 1.157 capture clock 1.227 path 0.059 from cor.out_seq[10]$_DFF_P_/Q to patch_seq[10]$_DFFE_PP_/D
    paths: slack +0.054 start arrival 1.180 capture clock 1.253 path 0.064 from cor.out_seq[23]$_DFF_P_/Q to patch_seq[23]$_DFFE_PP_/D
    paths: slack +0.054 start arrival 1.172 capture clock 1.245 path 0.062 from cor.out_seq[0]$_DFF_P_/Q to patch_seq[0]$_DFFE_PP_/D
    paths: slack +0.055 start arrival 1.159 capture clock 1.228 path 0.060 from cor.out_seq[11]$_DFF_P_/Q to patch_seq[11]$_DFFE_PP_/D
    ports: image streams in       min slack +0.036 ns from res_ready to results.res_valid$_DFFE_PN0P_/D
    ports: results and ready out  min slack +0.304 ns from results.res_data[0]$_DFFE_PP_/Q to res_data[0]
    ports: AHB-Lite in            min slack +0.137 ns from hwdata[1] to regs.cfg_phase[1]$_DFF_PN0_/D
    ports: AHB-Lite out           min slack +0.152 ns from regs.hresp$_DFF_PN0_/Q to hresp
    ports: pass-through in        min slack +0.078 ns from pass_in_data[36] to pass.mid_data[36]$_DFF_P_/D
    ports: pass-through out       min slack +0.387 ns from pass.out_data[109]$_DFF_P_/Q to pass_out_data[109]
    ports: scan in                min slack +0.078 ns from scan_in[7] to results.store[234]$_DFFE_PP_/SCD
    ports: scan out               min slack +0.136 ns from unwrap.visited[378]$_SDFFE_PP0P_/Q to scan_out[3]

Excerpt before the first ECO round, hold at the fast corner (first ten)::

    paths: slack -0.062 start arrival 0.996 capture clock 1.267 path 0.163 from img_b_data[36] to store_b.write_data[36]$_DFFE_PP_/D
    paths: slack -0.058 start arrival 0.996 capture clock 1.267 path 0.167 from img_b_data[33] to store_b.write_data[33]$_DFFE_PP_/D
    paths: slack -0.057 start arrival 1.124 capture clock 1.244 path 0.001 from resample.lines[2652]$_DFF_P_/Q to patch_offset_x[6]$_DFFE_PP_/SCD
    paths: slack -0.054 start arrival 1.110 capture clock 1.224 path 0.001 from unwrap.line[177]$_DFFE_PP_/Q to results.store[214]$_DFFE_PP_/SCD
    paths: slack -0.053 start arrival 1.119 capture clock 1.238 path 0.002 from ifg.cordic.tag[146]$_DFF_P_/Q to cor.post_state[2]$_DFF_PN0_/SCD
    paths: slack -0.053 start arrival 1.120 capture clock 1.231 path 0.000 from unwrap.line[98]$_DFFE_PP_/Q to results.store[33]$_DFFE_PP_/SCD
    paths: slack -0.051 start arrival 1.118 capture clock 1.228 path 0.000 from unwrap.line[151]$_DFFE_PP_/Q to results.store[129]$_DFFE_PP_/SCD
    paths: slack -0.044 start arrival 1.127 capture clock 1.231 path 0.001 from unwrap.line[111]$_DFFE_PP_/Q to results.store[225]$_DFFE_PP_/SCD
    paths: slack -0.043 start arrival 1.148 capture clock 1.253 path 0.001 from ifg.cordic.tag[242]$_DFF_P_/Q to cor.offset_x[1]$_SDFFCE_PP0P_/SCD
    paths: slack -0.042 start arrival 1.145 capture clock 1.246 path 0.001 from ifg.cordic.tag[462]$_DFF_P_/Q to cor.total_x[2]$_SDFFE_PP0P_/SCD

paths-2: setup and hold of the east-stage layout
------------------------------------------------

Run paths-2 is ``flow/worst_paths.tcl`` at each corner on the final
database of release-2 (commit f1f183d) with the SPEF of its views, and
on the first final database of the same layout before the ECO rounds
(with the parasitics that the first round extracts).

With both pass-through stages moved to their edges, the placement of
the rest of the design moved too, and the B read ports of the phase map
and the fill queue, which are not led, came to the top of the list.
Before the ECO rounds two of them missed setup::

    paths: slack -0.007 start arrival 9.274 capture clock 2.209 path 0.976 from unwrap.phase_map.macro/B_DOUT[4] to unwrap.head_w[0]$_DFFE_PP_/D
    paths: slack -0.007 start arrival 9.154 capture clock 2.224 path 1.073 from unwrap.fill_queue.macro/B_DOUT[6] to unwrap.cut_end[6]$_DFFE_PP_/D
    paths: slack +0.021 start arrival 9.313 capture clock 2.263 path 0.950 from unwrap.phase_map.macro/B_DOUT[2] to unwrap.head_residue$_DFFE_PP_/D
    paths: slack +0.050 start arrival 9.264 capture clock 2.231 path 0.938 from unwrap.phase_map.macro/B_DOUT[7] to unwrap.head_w[3]$_DFFE_PP_/D

The first ECO round now repairs setup on the extracted wires with a
margin of 0.05 ns (``flow/eco.tcl``). It found four endpoints, resized
five cells and swapped the pins of one, and reached +0.052 ns on its
estimate. The final layout keeps the same paths at the top, all met
(first five)::

    paths: slack +0.015 start arrival 9.159 capture clock 2.229 path 1.070 from unwrap.fill_queue.macro/B_DOUT[6] to unwrap.cut_end[6]$_DFFE_PP_/D
    paths: slack +0.058 start arrival 9.318 capture clock 2.272 path 0.917 from unwrap.phase_map.macro/B_DOUT[2] to unwrap.head_residue$_DFFE_PP_/D
    paths: slack +0.069 start arrival 9.269 capture clock 2.240 path 0.923 from unwrap.phase_map.macro/B_DOUT[7] to unwrap.head_w[3]$_DFFE_PP_/D
    paths: slack +0.074 start arrival 9.284 capture clock 2.215 path 0.890 from unwrap.phase_map.macro/B_DOUT[4] to unwrap.head_w[0]$_DFFE_PP_/D
    paths: slack +0.149 start arrival 9.347 capture clock 2.215 path 0.755 from unwrap.phase_map.macro/B_DOUT[5] to unwrap.head_w[1]$_DFFE_PP_/D

The worst slack of each port group, setup at the slow corner and hold
at the fast corner::

    ports: image streams in ports max slack +0.722 ns from res_ready to results.store[15]$_DFFE_PP_/D
    ports: results and ready out ports max slack +1.929 ns from regs.enable_sync.out$_DFF_PN0_/Q to img_a_ready
    ports: AHB-Lite in ports      max slack +5.695 ns from haddr[10] to regs.hrdata[4]$_DFFE_PN0P_/D
    ports: AHB-Lite out ports     max slack +8.874 ns from regs.hrdata[16]$_DFFE_PN0P_/Q to hrdata[16]
    ports: pass-through in ports  max slack +1.999 ns from pass_rst_n to pass.out_valid$_DFF_PN0_/RESET_B
    ports: pass-through out ports max slack +2.866 ns from pass.out_valid$_DFF_PN0_/Q to pass_out_valid
    ports: scan in ports          max slack +3.090 ns from scan_in[0] to resample.lines[919]$_DFF_P_/SCD
    ports: scan out ports         max slack +3.520 ns from unwrap.line[143]$_DFFE_PP_/Q to scan_out[2]
    ports: image streams in ports min slack +0.062 ns from img_a_data[10] to store_a.write_data[10]$_DFFE_PP_/D
    ports: results and ready out ports min slack +0.276 ns from results.res_data[12]$_DFFE_PP_/Q to res_data[12]
    ports: AHB-Lite in ports      min slack +0.137 ns from hwdata[10] to regs.cfg_phase[10]$_DFF_PN0_/D
    ports: AHB-Lite out ports     min slack +0.152 ns from regs.hresp$_DFF_PN0_/Q to hresp
    ports: pass-through in ports  min slack +0.211 ns from pass_rst_n to pass.mid_valid$_DFF_PN0_/RESET_B
    ports: pass-through out ports min slack +0.146 ns from pass.out_data[0]$_DFF_P_/Q to pass_out_data[0]
    ports: scan in ports          min slack +0.096 ns from scan_in[7] to results.store[42]$_DFFE_PP_/SCD
    ports: scan out ports         min slack +0.073 ns from resample.lines[802]$_DFF_P_/Q to scan_out[1]

The setup margin is +0.015 ns, against +0.138 ns on route-8. Leading
the B clock pins of the two macros, as their A pins are led, is the
lever that is left. It was not tried, because it changes the tree and
needs a new release run.

paths-3: setup and hold of the release-3 layout
-----------------------------------------------

Run paths-3 is ``flow/worst_paths.tcl`` and ``flow/pass_report.tcl``
at each corner on the final database of release-3 (commit 58986b5)
with the SPEF of its views, one corner a session, 2 threads each.

The stage placement now cuts the rows as release 1.0 did, so the
layout differs from release-2 in its rails and, through placement, in
every cell. The B read ports of the phase map and the fill queue still
lead the list, all met (first five)::

    paths: slack +0.049 start arrival 9.301 capture clock 2.248 path 0.933 from unwrap.phase_map.macro/B_DOUT[4] to unwrap.head_w[0]$_DFFE_PP_/D
    paths: slack +0.057 start arrival 9.315 capture clock 2.262 path 0.910 from unwrap.phase_map.macro/B_DOUT[2] to unwrap.head_residue$_DFFE_PP_/D
    paths: slack +0.086 start arrival 9.284 capture clock 2.243 path 0.901 from unwrap.phase_map.macro/B_DOUT[7] to unwrap.head_w[3]$_DFFE_PP_/D
    paths: slack +0.094 start arrival 9.297 capture clock 2.248 path 0.895 from unwrap.phase_map.macro/B_DOUT[5] to unwrap.head_w[1]$_DFFE_PP_/D
    paths: slack +0.158 start arrival 9.176 capture clock 2.218 path 0.888 from unwrap.fill_queue.macro/B_DOUT[6] to unwrap.cut_end[6]$_DFFE_PP_/D

The first ECO round found one endpoint under its margin of 0.05 ns
(``worst slack max -0.071`` on the first extraction, +0.058 after the
round, in the round's log ``5_4_eco.log``). The worst hold paths at the
fast corner are scan paths into ``SCD`` pins::

    paths: slack +0.048 start arrival 1.160 capture clock 1.193 path 0.002 from resample.lines[2407]$_DFF_P_/Q to ifg.product_real[29]$_DFF_P_/SCD
    paths: slack +0.050 start arrival 1.286 capture clock 1.298 path 0.001 from resample.b_entry[1].parked[34]$_DFF_P_/Q to store_b.buffer[0].address[5]$_DFFE_PP_/SCD
    paths: slack +0.051 start arrival 1.172 capture clock 1.196 path 0.001 from ifg.above[44]$_DFF_P_/Q to ifg.norm_real[10]$_DFF_P_/SCD

The worst slack of each port group, setup at the slow corner and hold
at the fast corner::

    ports: image streams in ports max slack +0.504 ns from res_ready to results.store[20]$_DFFE_PP_/D
    ports: results and ready out ports max slack +1.947 ns from regs.enable_sync.out$_DFF_PN0_/Q to img_a_ready
    ports: AHB-Lite in ports      max slack +5.695 ns from haddr[10] to regs.hrdata[2]$_DFFE_PN0P_/D
    ports: AHB-Lite out ports     max slack +8.878 ns from regs.hrdata[0]$_DFFE_PN0P_/Q to hrdata[0]
    ports: pass-through in ports  max slack +1.795 ns from pass_rst_n to pass.out_valid$_DFF_PN0_/RESET_B
    ports: pass-through out ports max slack +3.477 ns from pass.out_valid$_DFF_PN0_/Q to pass_out_valid
    ports: scan in ports          max slack +3.116 ns from scan_in[0] to resample.lines[919]$_DFF_P_/SCD
    ports: scan out ports         max slack +3.560 ns from results.store[10]$_DFFE_PP_/Q to scan_out[6]
    ports: image streams in ports min slack +0.055 ns from img_a_data[12] to store_a.write_data[12]$_DFFE_PP_/D
    ports: results and ready out ports min slack +0.264 ns from results.res_data[16]$_DFFE_PP_/Q to res_data[16]
    ports: AHB-Lite in ports      min slack +0.137 ns from hwdata[10] to regs.cfg_phase[10]$_DFF_PN0_/D
    ports: AHB-Lite out ports     min slack +0.152 ns from regs.hresp$_DFF_PN0_/Q to hresp
    ports: pass-through in ports  min slack +0.199 ns from pass_rst_n to pass.mid_valid$_DFF_PN0_/RESET_B
    ports: pass-through out ports min slack +0.145 ns from pass.out_data[41]$_DFF_P_/Q to pass_out_data[41]
    ports: scan in ports          min slack +0.101 ns from scan_in[7] to results.store[42]$_DFFE_PP_/SCD
    ports: scan out ports         min slack +0.078 ns from resample.lines[802]$_DFF_P_/Q to scan_out[1]

The pass-through stages, from ``flow/pass_report.tcl`` on the same
wires::

    pass_report: stage 1 to stage 2     max slack +7.172 ns from pass.mid_valid$_DFF_PN0_/Q to pass.out_valid$_DFF_PN0_/D
    pass_report: pass_clk at stage 1, mean 1.624 min 1.618 max 1.777 ns
    pass_report: pass_clk at stage 2, mean 1.654 min 1.649 max 1.780 ns
    pass_report: pass_clk insertion 1.639 ns (mean), port skew 0.141 ns from the mean, spread 0.161 ns
    pass_report: stage 1 to stage 2     min slack +0.458 ns from pass.mid_data[35]$_DFF_P_/Q to pass.out_data[35]$_DFF_P_/D
    pass_report: pass_clk at stage 1, mean 0.695 min 0.692 max 0.753 ns
    pass_report: pass_clk at stage 2, mean 0.711 min 0.708 max 0.750 ns
    pass_report: pass_clk insertion 0.703 ns (mean), port skew 0.050 ns from the mean, spread 0.061 ns

The setup margin is +0.049 ns at the slow corner, against +0.015 ns on
release-2 and +0.138 ns on release 1.0. Leading the B clock pins of the
two 2P macros is still the lever that is left; it was not tried.

paths-4: ports, stages and clock pins of the release-6 layout
-------------------------------------------------------------

Run paths-4 is ``flow/worst_paths.tcl`` and ``flow/pass_report.tcl`` at
the slow and the fast corner on the final database of release-6 (commit
d959efe) with the SPEF of its views, one corner a session, 2 threads
each, and ``flow/clock_pins.tcl`` on the same views at each corner. It
gives the *Integration notes* their port, stage and clock pin figures
for release 1.4. The worst paths agree with sign-off's record
(+0.055 ns setup, +0.051 ns hold)::

    paths: slack +0.055 start arrival 9.791 capture clock 2.718 path 0.948 from unwrap.phase_map.macro/B_DOUT[2] to unwrap.head_residue$_DFFE_PP_/D
    paths: slack +0.051 start arrival 1.258 capture clock 1.476 path 0.172 from unwrap.word_data[23]$_DFFE_PP_/Q to results.word[13].entry[23]$_DFF_P_/D

The worst slack of each port group, setup at the slow corner and hold
at the fast corner::

    ports: image streams in ports max slack +0.685 ns from img_b_valid to loader.room[1]$_DFF_PN0_/D
    ports: results and ready out ports max slack +1.616 ns from regs.enable_sync.out$_DFF_PN0_/Q to img_a_ready
    ports: AHB-Lite in ports      max slack +4.958 ns from haddr[10] to regs.hrdata[31]$_DFFE_PN0P_/D
    ports: AHB-Lite out ports     max slack +8.909 ns from regs.hrdata[8]$_DFFE_PN0P_/Q to hrdata[8]
    ports: pass-through in ports  max slack +1.692 ns from pass_rst_n to pass.out_valid$_DFF_PN0_/RESET_B
    ports: pass-through out ports max slack +3.791 ns from pass.out_valid$_DFF_PN0_/Q to pass_out_valid
    ports: scan in ports          max slack +3.257 ns from scan_in[0] to resample.lines[1831]$_DFF_P_/SCD
    ports: scan out ports         max slack +3.168 ns from unwrap.line[39]$_DFFE_PP_/Q to scan_out[3]
    ports: image streams in ports min slack +0.085 ns from img_a_data[51] to store_a.write_data[51]$_DFF_P_/D
    ports: results and ready out ports min slack +0.144 ns from results.res_data[23]$_DFF_P_/Q to res_data[23]
    ports: AHB-Lite in ports      min slack +0.139 ns from hwdata[5] to regs.cfg_phase[5]$_DFF_PN0_/D
    ports: AHB-Lite out ports     min slack +0.159 ns from regs.hrdata[25]$_DFFE_PN0P_/Q to hrdata[25]
    ports: pass-through in ports  min slack +0.247 ns from pass_in_data[62] to pass.mid_data[62]$_DFF_P_/D
    ports: pass-through out ports min slack +0.145 ns from pass.out_data[52]$_DFF_P_/Q to pass_out_data[52]
    ports: scan in ports          min slack +0.268 ns from scan_in[7] to unwrap.visited[83]$_SDFFE_PP0P_/SCD
    ports: scan out ports         min slack +0.072 ns from resample.lines[347]$_DFF_P_/Q to scan_out[2]

The pass-through stages::

    pass_report: stage 1 to stage 2     max slack +7.118 ns from pass.mid_data[73]$_DFF_P_/Q to pass.out_data[73]$_DFF_P_/D
    pass_report: pass_clk insertion 1.652 ns (mean), port skew 0.135 ns from the mean, spread 0.155 ns
    pass_report: stage 1 to stage 2     min slack +0.491 ns from pass.mid_data[10]$_DFF_P_/Q to pass.out_data[10]$_DFF_P_/D
    pass_report: pass_clk insertion 0.716 ns (mean), port skew 0.070 ns from the mean, spread 0.077 ns

``flow/clock_pins.tcl`` explains the clock tree arcs of the committed
timing models. Read as the model session reads the design, with no
driving cell on the clock ports, the earliest and latest arrivals are::

    clock_pins: slow_1p08V_125C core_clk driver none 14570 register pins, earliest 2.356 ns at resample.range_taps[17]$_DFF_P_/CLK, latest 3.268 ns at store_a.cap_data1[47]$_DFF_P_/CLK
    clock_pins: slow_1p08V_125C core_clk driver none    12 macro pins, earliest 2.063 ns at unwrap.phase_map.macro/A_CLK, latest 3.129 ns at store_a.buffer[0].bank_macro[1].ram.macro/A_CLK
    clock_pins: slow_1p08V_125C core_clk driver sdc 14570 register pins, earliest 2.648 ns at resample.range_taps[17]$_DFF_P_/CLK, latest 3.591 ns at store_a.cap_data1[47]$_DFF_P_/CLK

The slow model's ``min_clock_tree_path`` of ``core_clk`` (2.172 ns,
rising) is the phase map's read clock with the 5% early derate taken
out (2.063 / 0.95), and its ``max_clock_tree_path`` (3.112 ns) the
latest register without the late derate (3.268 / 1.05). The typical and
fast models and the other two clocks follow the same rule to within
0.001 ns. With the constraints' ``sg13g2_buf_4`` on the port, every
``core_clk`` arrival is about 0.3 ns later at the slow corner. Sign-off's
mean of 2.966 ns includes that driver and takes each register midway
between its derated arrivals, which places it off the midpoint of the
model's arcs.

Only the slow corner was read with the driving cell. The stage and pin
positions of the *Integration notes* come from the final DEF
(``flow/def_figures.py``) and the placement log of release-6, not from
this run.

``flow/clock_pins.tcl`` removes the clock port drivers with the same
procedure as the model session, which moved into
``flow/views_common.tcl`` for it. The slow model written again with the
moved procedure from release-6's netlist and SPEF is byte for byte the
committed one.
