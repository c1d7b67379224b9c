Layout of the synchronized resets
=================================

The reset change (both edges of each reset sampled, port registers one cycle
ahead of the logic) and the 0.3 ns port skew between ``clk`` and ``aclk`` went
through the whole flow, from synthesis, into a fresh build folder. Run::

   make route route-report THREADS=6
   signoff run signoff/icu.toml -j 4 --only slack,electrical,clocks,crossings --out build/signoff/t1

Synthesis gave 32,844 cells against 32,894 before. The first layout reached
GDS with 0 router violations, but sign-off found two hold misses and the
crossing entry of the shift mode stale::

   fail hold/func/slow_1p08V_125C: -0.011889 ns (at least 0), u_job_rx.capture[14]$_DFFE_PP_/Q to g_bank[4].u_bank.delayed_row[2]$_DFF_P_/SCD
   fail hold/func/fast_1p32V_m40C: -0.004455 ns (at least 0), u_job_rx.write_data[23]$_DFF_P_/Q to u_job_rx.g_mem[0].u_sram.u_macro/A_DIN[23]
   fail other/rst_n: aresetn: matches no crossing that an earlier entry has not taken

Both hold paths had been repaired to the 0.1 ns margin at the tree, on
estimated wires. The first is a scan hop into a bank flop on the delayed
leaf, whose clock arrival moves most between estimate and extraction, and
the second a job SRAM data pin, whose hold is long. The flow's own
extraction already read -0.05 ns on the second. Raising the margin at the
tree would pad every endpoint for a handful, so the fix is a repair on the
routed layout itself: the detailed route's closing hook now runs the
router's repair on extracted wires (``tools/routed_repair.tcl``, margin
0.05 ns). From the detailed route's log::

   [INFO RCX-0910] Routed: setup slack 1.494, total 0.000, hold slack -0.050, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 569 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 1.494, total 0.000, hold slack 0.100, pins at or over limits 0.

The AXI domain has no asynchronous clear any more, so the shift-mode crossing
entry names ``rst_n`` alone. The second layout (``build/signoff/t2``)::

   PASS  crossings    4 of 4 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        39 of 39 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 329 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout (``route-01``)
     - This layout
   * - Setup slack, slow corner (ns)
     - +1.072
     - +1.517
   * - Hold slack, worst mode and corner (ns)
     - +0.067
     - +0.090
   * - Worst hold between the clocks, fast corner, 0.35 ns uncertainty (ns)
     - (0.05 ns uncertainty)
     - +0.24 (clk to aclk), +0.37 (aclk to clk)
   * - Clock slew at the registers, typical (ps)
     - 64
     - 65
   * - Cells, fill aside
     - 45,903
     - 46,617
   * - Hold cells at global route, and after routing
     - 1,007 and none
     - 1,386 and 569

The crossing figures come from OpenSTA on sign-off's fast-corner parasitics
of ``build/signoff/t2``, with ``report_checks -path_delay min`` between the
two clocks; the inter-clock uncertainty of 0.35 ns is in each path's
required time. The extra hold cells at global route are mostly on those
crossings, which now need 0.3 ns more than before.

Not checked here: drc, lvs, power and the function checks, which the next
whole run covers.
