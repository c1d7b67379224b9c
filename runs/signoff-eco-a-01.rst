First whole sign-off of eco_a
=============================

The first whole run of ``signoff/icu_eco_a.toml`` on the layout of commit
``44d732e`` (``signoff run signoff/icu_eco_a.toml --record -j 8``) passed 27
checks, among them ``equiv``, ``rtl``, ``frozen``, ``slack``, ``drc``,
``lvs``, ``mutants`` and ``coverage``, and failed three::

   fail slow_1p08V_125C: 33 of 46942 loaded nets have no or partial parasitics
        (unrouted or open?): clknet_leaf_150_clk, clknet_leaf_51_clk,
        clknet_leaf_58_clk, eco_a__026_, eco_a__028_ and 28 more
   error run: the parasitics do not fit the layout
        (net u_xbar.refused_count\[4\]$_DFF_PN0_ not found)
   SIGNOFF FAIL icu_eco_a (not signed off): 27 passed; failed: power, ir, parasitics

The nets were routed and whole in the extracted SPEF; each of them reached a
new flop. The layout's own instances carry their bus bits escaped
(``head\[43\]``), while the ECO had named its flops with plain brackets and
its nets after the synthesized bus bits, which DEF and SPEF read as bits of a
bus. The extraction's names then did not match the layout's. The ECO now
escapes the brackets of register names and gives new nets plain names
(commit ``8477187``). With the same layout otherwise, a run of
``--only parasitics,power,ir,equiv,frozen`` passed on both revisions::

   PASS  parasitics   3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed

Two notes of the failed run stand: the mutant check passed with one control
survivor in the new logic, the lost reset of ``u_xbar.refused_count``
(explained in ``tb/README.rst``), and coverage was 99.8% of lines and 98.2%
of branches by the design's own bench alone.
