Runs 13 and 14: the joint estimator's table negate, and setup repair after placement
====================================================================================

Commit 776abf1 keeps the ones' complement and the sign of the second burst's table value, as the joint
estimator already did for its numerators, which removes run 12's worst path. Synthesis gave 104,425 cells
(104,416 standard cells and the nine macros); by unit (``make cell-count``):

::

   unit              cells    flops  buf/tie   area_um2
   u_fine            33493     3929      807     238909
   u_joint           35773     2120     1004     213710
   u_flag            14782     4053      954     172475
   u_ring            10846     1354      979      83451
   u_coarse           6482      705      180      45861
   u_desc              742      329       42      11915
   u_regs             1154      216       45      10709
   u_queue             741      180       32       7178
   u_intake            178       77       41       3166
   u_bridge            195       77       14       2716
   top and resets       30        4       12        234
   total            104416    13044     4110     790325

   [INFO FLW-0910] Cells 790325 um2, free core 1796194 um2, macros 2467020 um2.
   [INFO FLW-0911] Core 2611.88 x 1634.72 um (4.270 mm2), die 0 0 2622.920 1645.760.

Run 13 placed it with the flow of run 12. The joint estimator's paths met, and the worst were now the MAC
cells' multipliers and accumulators (-1.09 ns, ten endpoints). These paths are 34 gates of mostly
``nand2_1`` with two wire buffers, so the RTL depth is not the cause: the placement step repairs only slew
and capacitance, and setup repair first runs after the tree. Run 14 adds ``repair_timing -setup`` after
the placement repair (``flow/resize_post.tcl``). It resized nine cells and inserted one buffer:

::

   0* |  ... |   -1.087 |  -6.7 |  -6.2 |  10 | u_fine/g_row\[1\].u_cell0/product_qr_q\[14\]$_DFF_P_/D
   final | ... |  0.002 |   0.0 |   0.0 |   0 |
   [timed again after legalization, slow corner, functional mode]
   tns max -0.13
   wns max -0.13
   u_flag/read_beat[22]$_DFFE_PP_/D   -0.13

==========================  ==============  ==============  ==============
figure                      run 12          run 13          run 14
==========================  ==============  ==============  ==============
cells after synthesis       104,775         104,425         104,425
placed WNS, slow, func      -1.72 ns        -1.09 ns        -0.13 ns
placed TNS                  -14.1 ns        -6.75 ns        -0.13 ns
failing endpoints           joint, 20       fine, 10        flag, 1
utilization after placement 54.6%           53.8%           53.8%
channel A density           56.7%           55.5%           55.6%
east column density         59.2%           58.3%           58.3%
==========================  ==============  ==============  ==============

Placed timing is within 5% of the period (0.13 ns against 0.625 ns). The starting utilization is 44.0% of
the free core and the core keeps its 1.6:1 outline.

Run 14 was also taken through the clock tree and global routing. Its placement needs 13% less wire than
run 12's (8.81 m against 10.17 m), and the overflow halved, but the route is not clean:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            349359        301716           86.36%             9 /  1 / 34333
   met2            419867        323235           76.99%             1 /  7 / 21488
   met3            331425        233310           70.40%             8 /  1 / 13466
   met4            151784         63840           42.06%             2 /  5 / 5095
   Total          1252435        922101           73.62%            20 / 14 / 74382

The congestion map (``runs/congestion.png``) now has one centre, the compact ring block, with the east
column nearly clear. Not checked in these runs: detailed routing, hold after routing.
