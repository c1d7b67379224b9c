Sign-off of the gated base, run by run
======================================

The gated RTL of release 1.1 was laid out with the flow of release 1.0 and
the new tie and bank clock steps, and the base was signed off again after
each fix, one whole run at a time (``signoff run signoff/icu.toml -j 8``
after ``make own-checks``). Each row below is one layout; the failures that
it showed and the change that followed are in the columns.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Layout
     - Seen
     - Change
   * - 1
     - ``design``: the east-port check was bound into ``icu``, which the
       function check counts as reaching inside the design. ``rtl``: the
       job receiver's capture registers, an unpacked array written from
       three processes, read as a memory that the check cannot model.
       ``electrical``: 2.664 ns of slew against 2.507 on a 521 um net of an
       ``a221oi_1``, 65.88 fF against 64 on a job SRAM output. Own check:
       ``aclk`` 111.9 ps before ``clk`` at the port registers (bound 100).
       Power 34.50 mW
     - A top of its own for the bench beside the testbench; one capture
       register per memory inside its generate block; slew and load margins
       of 15% on the repairs and the same limits on the routed repair
       (``runs/correlation-01.rst`` gives the cause: sign-off's slow corner
       has 12% more wire capacitance); ``aclk`` lead 0.01 ns
   * - 2
     - ``slack``: shift hold -0.20 to -0.24 ns from ``scan_in[0]`` into
       ``u_regs.write_addr[8]``, a gated ``aclk`` flop that heads a chain.
       ``clocks``: port skew 0.5101 ns against 0.5 (``in_antenna_q`` at
       3.109 ns, mean arrival of all ``clk`` registers 3.619 ns). Own check:
       ``aclk`` now 122.0 ps after ``clk``. Power 34.68 mW
     - Chain inputs repaired for 0.5 ns more hold; one buffer in front of the
       ``clk`` port registers of each leaf (138 registers behind 33
       buffers); ``aclk`` aligned again on the routed, extracted layout
       (``flow/align_routed.tcl``)
   * - 3
     - ``electrical``: two gates at 312.9 and 305.9 fF against 300. Slack,
       clocks and the own checks passed (``aclk`` -27.9 ps)
     - Every output held to 85% of its own load limit on the routed wires
   * - 4, 5, 6
     - ``electrical``: one buffer at 305.9 fF: the router's routed repair
       did not keep the tightened limits, and after it reran nets the
       limits were no longer set
     - A slew and load repair of its own on the extracted routed wires,
       before and after the routed timing repair, with the limits set again
       each time (11 buffers on 1 slew and 10 load misses, then 1 more)
   * - 7
     - Every check passed but ``record``, whose recorded figures are those of
       release 1.0 (power 34.77 against 52.00 mW, 1,668 excepted endpoints
       against 1,632). Setup +1.079 ns, hold +0.094 ns, clock slew 102 ps,
       port skew 0.41 ns. Own checks passed, ``aclk`` -27.9 ps beside ``clk``
     - The figures are recorded by the clean ``make signoff``

Runs 4 to 6 were stopped once the flow's own extraction showed the miss,
before their sign-off ended. The ECO revisions were then built on layout 7;
``eco_a``'s own check put two new flops on a port register's leaf at 3.284
ns, the end of the nominal band, so the ECO leaf choice now leaves those
leaves out (its flops then arrived at 3.115 to 3.179 ns).

What the early runs already showed, and what later runs kept: the gated
design took 34.50 mW on the workload in run 1 against 52.00 mW for release
1.0, with every other check but those above passing (``equiv``,
``crossings``, ``gatesim``, ``coverage``, ``mutants``, ``drc``, ``lvs``, IR
drop and the setup slack of +1.076 ns).
