ECOs of release 1.2
===================

Both ECOs ran in the clean ``make signoff`` of ``995d16f`` (``signoff-11``).
The figures below are from its build folder, and the ECO timing from
``make eco_ab-report`` on the ``eco_ab`` layout built just before it, whose
DEF and netlist are byte for byte the released ones.

ECO A, all layers
-----------------

ECO A was built on the new base by the same patch and script as in 1.1. It
added 113 cells, resized 7 and moved or removed none (``frozen``, limit 200),
with its nine new flops on three ungated ``clk`` leaves of at most six sinks
(``signoff-10``). It uses no spare: its scan insertion skips spare flops, and
the spares check on ``eco_a``'s final DEF found all 69 clusters whole, in
place and free::

   note: 69 spare clusters, 1242 cells: 4 aclkflop, 69 aoi, 69 buf, 134 clkflop, 69 dly, 138 inv, 69 mux, 138 nand, 138 nor, 69 oai, 138 tiehi, 138 tielo, 69 xor
   check_floorplan: 0 faults

ECO B, metal only
-----------------

ECO B's added logic, synthesized with only the spare kinds allowed, came to
100 cells and a tie cell that holds only the flops' resets. Each took a spare
(``flow/eco_spares.tcl``); the moves and swaps after the nearest choice cut
the summed spans of the logic's nets from 46.6 to 44.3 mm. One spare buffer
split the full buffer tree of ``lane_dropped[0]``, and eight more took the
loads of spare-driven nets over 500 um. One such net, ``eco_ab__090_``
(731 um), had no free buffer within 150 um of its driver and stayed as it
was. The script re-drove seven existing pins: the data pins of the five core
read-data registers and of the core error register, and the net of the
slave's decode, whose old driver now feeds the wider decode.

The 109 spares used, with each mapped cell's distance from its aim (the
centre of its connections) and the routed length of the net it drives. All
five flops took ``clk`` spares, whose clock pins trace to the ``clk`` port::

   cell                                       spare                  clock to aim (um) output wire (um)
   u_scheduler.late_user[0]$_SDFFE_PP0P_      spare_c54_clkflop1     clk         263.4             18.3
   u_scheduler.late_user[1]$_SDFFE_PP0P_      spare_c57_clkflop1     clk          31.2             17.8
   u_scheduler.late_user[2]$_SDFFE_PP0P_      spare_c61_clkflop1     clk         394.0             17.8
   u_scheduler.late_user[3]$_SDFFE_PP0P_      spare_c57_clkflop0     clk         129.0            149.6
   u_scheduler.late_flag$_SDFFE_PP0P_         spare_c67_clkflop1     clk         198.4            404.9
   eco_ab__095_                               spare_c65_inv0         -            13.3            288.3
   eco_ab__096_                               spare_c65_inv1         -           220.3              5.5
   eco_ab__097_                               spare_c65_nand1        -           182.8            116.0
   eco_ab__098_                               spare_c41_nand1        -           451.9            200.5
   eco_ab__099_                               spare_c57_nor0         -            68.4            521.2
   eco_ab__100_                               spare_c57_nor1         -            26.9            408.7
   eco_ab__101_                               spare_c63_nand1        -           201.9            403.1
   eco_ab__102_                               spare_c42_nand0        -           240.7            326.5
   eco_ab__103_                               spare_c64_inv0         -           365.2              2.7
   eco_ab__104_                               spare_c64_nor1         -           294.0              8.3
   eco_ab__105_                               spare_c64_nand0        -           289.1              8.9
   eco_ab__106_                               spare_c65_xor0         -           266.7             97.5
   eco_ab__107_                               spare_c64_nor0         -           130.2             12.2
   eco_ab__108_                               spare_c64_nand1        -            74.2            177.4
   eco_ab__109_                               spare_c63_nor1         -           118.8            172.9
   eco_ab__110_                               spare_c60_nand0        -           321.4            310.4
   eco_ab__111_                               spare_c59_inv1         -            76.8              3.1
   eco_ab__112_                               spare_c59_nand0        -           121.7             73.4
   eco_ab__113_                               spare_c65_oai0         -            52.1             15.4
   eco_ab__114_                               spare_c58_inv1         -           102.1             96.9
   eco_ab__115_                               spare_c59_nor0         -            72.6             66.3
   eco_ab__116_                               spare_c59_oai0         -            84.0             63.8
   eco_ab__117_                               spare_c65_nand0        -           108.2             11.0
   eco_ab__118_                               spare_c58_nand0        -           181.3            114.7
   eco_ab__119_                               spare_c59_nor1         -           144.8            375.4
   eco_ab__120_                               spare_c66_nand0        -           226.1             10.7
   eco_ab__121_                               spare_c66_inv0         -            87.3              6.7
   eco_ab__122_                               spare_c66_oai0         -           157.9            124.2
   eco_ab__123_                               spare_c58_inv0         -           103.8            167.5
   eco_ab__124_                               spare_c63_oai0         -           342.7            323.0
   eco_ab__125_                               spare_c57_nand1        -            67.2              2.7
   eco_ab__126_                               spare_c63_nand0        -           146.7             61.0
   eco_ab__127_                               spare_c57_nand0        -            51.9            336.3
   eco_ab__128_                               spare_c63_nor0         -           204.6            274.5
   eco_ab__129_                               spare_c59_aoi0         -           117.1              9.7
   eco_ab__130_                               spare_c59_inv0         -            50.3             73.7
   eco_ab__131_                               spare_c57_inv1         -           235.7            100.0
   eco_ab__132_                               spare_c58_oai0         -           178.7            217.0
   eco_ab__133_                               spare_c60_inv0         -           142.1              6.4
   eco_ab__134_                               spare_c60_oai0         -           255.8            206.3
   eco_ab__135_                               spare_c53_nand1        -           188.0            201.4
   eco_ab__136_                               spare_c64_oai0         -           108.3             10.5
   eco_ab__137_                               spare_c64_inv1         -            80.9            256.9
   eco_ab__138_                               spare_c60_nand1        -           420.9              5.5
   eco_ab__139_                               spare_c60_inv1         -            64.4             94.7
   eco_ab__140_                               spare_c66_inv1         -           437.9              6.1
   eco_ab__141_                               spare_c58_nor0         -            70.1             12.2
   eco_ab__142_                               spare_c61_inv1         -           227.4             61.1
   eco_ab__143_                               spare_c66_nor1         -           420.3              9.8
   eco_ab__144_                               spare_c66_nand1        -           369.1            150.9
   eco_ab__145_                               spare_c68_nor1         -           561.0             65.5
   eco_ab__146_                               spare_c60_nor1         -           546.1            215.5
   eco_ab__147_                               spare_c62_nand0        -           227.4            112.6
   eco_ab__148_                               spare_c61_nor0         -           115.9              5.4
   eco_ab__149_                               spare_c61_aoi0         -           420.3             62.1
   eco_ab__150_                               spare_c67_nor1         -           579.5            107.7
   eco_ab__151_                               spare_c66_nor0         -           460.1            213.5
   eco_ab__152_                               spare_c68_nand0        -            93.8            165.5
   eco_ab__153_                               spare_c62_inv0         -           510.5              2.7
   eco_ab__154_                               spare_c62_nor1         -           577.9              9.3
   eco_ab__155_                               spare_c60_nor0         -           508.4            214.9
   eco_ab__156_                               spare_c62_nand1        -            76.0            103.6
   eco_ab__157_                               spare_c67_nor0         -           576.6            108.2
   eco_ab__158_                               spare_c68_inv0         -             3.4              5.1
   eco_ab__159_                               spare_c68_nor0         -           514.3             58.3
   eco_ab__160_                               spare_c58_nand1        -           203.5            246.3
   eco_ab__161_                               spare_c65_nor0         -           500.1            416.1
   eco_ab__162_                               spare_c67_inv1         -           527.6              4.6
   eco_ab__163_                               spare_c67_nand1        -           195.0            147.5
   eco_ab__164_                               spare_c65_nor1         -           502.2            471.5
   eco_ab__165_                               spare_c61_nor1         -           476.7              8.8
   eco_ab__166_                               spare_c61_nand1        -           126.3             90.9
   eco_ab__167_                               spare_c62_nor0         -           148.9              5.4
   eco_ab__168_                               spare_c55_nor0         -           230.6            119.5
   eco_ab__169_                               spare_c62_aoi0         -            48.8            155.7
   eco_ab__170_                               spare_c67_inv0         -           319.1              6.7
   eco_ab__171_                               spare_c67_oai0         -           327.1             17.5
   eco_ab__172_                               spare_c57_aoi0         -            72.5              3.3
   eco_ab__173_                               spare_c58_nor1         -           132.8             17.4
   eco_ab__174_                               spare_c61_nand0        -           297.3             10.6
   eco_ab__175_                               spare_c65_aoi0         -            31.7            422.5
   eco_ab__176_                               spare_c67_nand0        -           460.9             64.5
   eco_ab__177_                               spare_c57_oai0         -           159.3            150.2
   eco_ab__178_                               spare_c41_nand0        -           460.2            205.5
   eco_ab__179_                               spare_c53_nand0        -           177.7            401.3
   eco_ab__180_                               spare_c42_nand1        -           191.8             16.9
   eco_ab__181_                               spare_c42_aoi0         -           235.9            399.3
   eco_ab__182_                               spare_c59_nand1        -            27.6              8.3
   eco_ab__183_                               spare_c53_oai0         -           574.0            316.0
   eco_ab__184_                               spare_c54_nand1        -            71.8              2.7
   eco_ab__185_                               spare_c54_nand0        -           138.1             14.5
   eco_ab__186_                               spare_c54_aoi0         -            57.3            737.1
   eco_ab__187_                               spare_c61_oai0         -           442.9             24.2
   eco_ab__188_                               spare_c53_aoi0         -           163.8            205.3
   eco_ab__189_                               spare_c54_oai0         -           292.3            105.6
   split1                                     spare_c57_buf0         -               -             61.5
   buffer_of__02811_                          spare_c67_buf0         -               -            617.1
   buffer_of_eco_ab__024_                     spare_c65_buf0         -               -            575.4
   buffer_of_eco_ab__027_                     spare_c66_buf0         -               -            664.7
   buffer_of_eco_ab__040_                     spare_c54_buf0         -               -            639.0
   buffer_of_eco_ab__077_                     spare_c58_buf0         -               -            515.0
   buffer_of_eco_ab__080_                     spare_c61_buf0         -               -            963.0
   buffer_of_eco_ab__086_                     spare_c59_buf0         -               -            560.4
   buffer_of_eco_ab_split1                    spare_c63_buf0         -               -            740.9

The mapped cells lie 3 to 580 um from their aims, 233 um on average. The
script routed 224 nets again, 48.5 mm of wire in all; sign-off's frozen check
counts 242 rerouted nets. No net broke an antenna rule, so no diode was
needed. On the final layout, with the flow's extraction, the worst paths
through those nets are:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - Setup, slow corner
     - +1.490 ns
     - ``u_regs.request`` to ``u_regs.core_rdata[1]`` (``clk``)
   * - Hold, slow corner
     - +0.476 ns
     - ``g_lane[2].u_lane.dropped`` to ``u_job_rx.write_addr[3]`` (``clk``)
   * - Setup, fast corner
     - +5.829 ns
     - ``clk`` group
   * - Hold, fast corner
     - +0.167 ns
     - ``clk`` group

The whole design's worst setup, +0.552 ns, and hold, +0.089 ns, are
``eco_a``'s and lie on no ECO B net. The frozen check against ``eco_a``'s
final DEF::

   PASS  frozen: pins 0 changes, pin_order 0 changes, outline 0 changes,
         clock_tree 0 changes, placement 0 changes, base_layers 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 242

``equiv`` proved all 6,535 registers and 78 outputs equal to the
resynthesized patched RTL, the five late-cancel registers on their spare
flops included, and ``rtl`` proved all but the 9 discarded-user counters,
which rest on 64 random runs of 20,000 cycles (12 on the base and 14 on ``eco_a``). ECO B's runs
(``eco_b_status``, ``eco_b_reset`` and the rest) passed at 3 and 5 lanes.

The first layouts of the metal-only change, which did not close, are in
``spares-01``. The flow's own timing report inside the ECO script read the
start's parasitics for the changed nets and showed -2.59 ns at
``spare_c57_clkflop1/D``; the script now reads its new extraction before it
reports, and ``make eco_ab-report`` gave the figures above.
