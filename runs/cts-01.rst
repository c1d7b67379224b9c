Clock tree with the bank offset
===============================

The tree step now builds ``clk`` and ``aclk`` with at most 8 sinks a leaf and
buffers every 300 um along the long wires from the north pins, with the tree
builder's skew bounded at 0.1 ns. Before the tree, each bank's 210 flops are
put behind a buffer of their own, and after it a ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_dlygate4sd1_1`` go in front of that buffer, so the bank flops run late
while the SRAM clock pins stay on the nominal tree. Delay cells behind the
``aclk`` port's buffer then bring the ``aclk`` flops to the mean arrival of the
``clk`` flops. The constraints are read again against the built tree, setup
and hold are repaired at the slow and the fast corner with a hold margin of
0.1 ns, and a last step repairs the hold of the scan shift paths under the
shift constraints. Run::

   make route cts-report THREADS=8

Three trials came first, each from the same placement in a scratch folder.

* With buffers every 100 um and no skew bound the tree had 2,604 buffers, 40
  to 50 levels, 2.85 to 3.74 ns of latency and 886 ps of skew. At 300 um and
  0.1 ns it had 1,880 buffers, 23 to 27 levels and 80 ps.
* The ``aclk`` tree came out at 0.40 ns against 2.9 ns for ``clk``, although
  the constraints time every path between the two as synchronous. The
  alignment cells (two ``dlygate4sd3``, one ``dlygate4sd1`` and six
  ``buf_2``) are chosen by measuring the gap at the slow corner after each
  one.
* Without ``set_dont_touch`` on the bank buffers the tree builder hung most
  flops of five banks on the main tree (bank 4 kept 17 of its 210, bank 5
  kept 8), so those banks had no offset. With it every bank kept all 210.

The first routed layout then failed sign-off in two places that the
functional repairs could not see. The scan enable's tree from placement had a
leaf across 1.3 mm of bank 11's row (2.538 ns of slew at the flops against
2.507), because case analysis keeps ``scan_en`` out of every repair, and one
inverter drove 300.3 fF against 300 at maximum RC. The tree step now lifts the
case analysis for one ``repair_design``, and every repair keeps 10% of the
slew and load limits in hand. In shift mode the five chains that start on a
bank flop missed hold by up to 0.48 ns, since ``scan_in`` counts from the mean
arrival and the flop is late. A repair under the shift constraints alone
(54 cells) left one of them 0.044 ns short after routing, so every chain that
starts on a bank flop (9 of 16) now gets the same delay pair at its input, and
hold is repaired to the margin after that (51 cells).

Arrival of the clock after the repairs (``4_cts_paths``, estimated wires)::

   latency: slow  bank flops        2520 pins  min  3.430  mean  3.475  max  3.515 ns
   latency: slow  other clk flops   3837 pins  min  2.602  mean  2.665  max  2.707 ns
   latency: slow  aclk flops         150 pins  min  2.679  mean  2.685  max  2.690 ns
   latency: slow  SRAM clock pins     27 pins  min  2.569  mean  2.642  max  2.696 ns
   latency: fast  bank flops        2520 pins  min  1.500  mean  1.549  max  1.640 ns
   latency: fast  other clk flops   3837 pins  min  1.140  mean  1.190  max  1.295 ns
   latency: fast  aclk flops         150 pins  min  1.156  mean  1.160  max  1.163 ns
   latency: fast  SRAM clock pins     27 pins  min  1.150  mean  1.180  max  1.269 ns

The bank offset is 0.81 ns at the slow corner and 0.36 ns at the fast one.
The paths of DR-4 and DR-8 in the design review::

   path: SRAM read            slow max slack   1.412 ns  g_bank[4].u_bank.u_sram.u_macro/A_DOUT[13] -> g_bank[4].u_bank.rdata[13]$_DFF_P_/D
   path: SRAM read            fast max slack   6.259 ns  g_bank[5].u_bank.u_sram.u_macro/A_DOUT[23] -> g_bank[5].u_bank.rdata[23]$_DFF_P_/D
   path: lane to bank address slow max slack   2.473 ns  g_lane[0].u_lane.head[42]$_DFF_P_/Q -> g_bank[11].u_bank.u_sram.u_macro/A_ADDR[9]
   path: lane to bank address fast max slack   6.042 ns  g_lane[0].u_lane.head[42]$_DFF_P_/Q -> g_bank[11].u_bank.u_sram.u_macro/A_ADDR[9]
   path: write pins hold      slow min slack   0.196 ns  g_bank[9].u_bank.result_data[9]$_DFF_P_/Q -> g_bank[9].u_bank.u_sram.u_macro/B_DIN[9]
   path: write pins hold      fast min slack   0.113 ns  g_bank[1].u_bank.result_data[31]$_DFF_P_/Q -> g_bank[1].u_bank.u_sram.u_macro/B_DIN[31]
   path: port A pins hold     fast min slack   0.259 ns  u_input.io_read_bank[2]$_DFF_P_/Q -> g_bank[8].u_bank.u_sram.u_macro/A_ADDR[4]
   path: job SRAM pins hold   fast min slack   0.105 ns  u_job_rx.write_data[53]$_DFF_P_/Q -> u_job_rx.g_mem[0].u_sram.u_macro/A_DIN[53]
   hold: fast, 0 of 1488 SRAM input pins under the margin of 0.1 ns

The SRAM read gained 0.66 ns, and the address path, which is checked at the
nominal SRAM clock pin, lost 0.06 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree
   * - Worst setup slack, slow corner (ns)
     - +0.75
     - +1.41
   * - Worst hold slack, both corners (ns)
     - -0.68 (ideal clocks)
     - +0.10
   * - SRAM read, slow corner (ns)
     - +0.75
     - +1.41
   * - Lane to bank address, slow corner (ns)
     - +2.54
     - +2.47
   * - Clock buffers, ``clk`` and ``aclk``
     - none
     - 1,984 and 25
   * - Hold cells (functional, shift)
     - none
     - 993 and 51
   * - Cells with macros
     - 42,145
     - 44,709
   * - Design area (um2)
     - 4,183,430
     - 4,209,343

The figures after placement are those of this run, whose repairs keep the
10% margins (``make place-report``: SRAM read +0.753 ns, address +2.536 ns,
42,145 cells against 42,189 before).

Not checked here: the skew that routing adds to the bank leaves (the offset
was 0.80 and 0.35 ns after routing), and the typical corner, which the flow
does not time.
