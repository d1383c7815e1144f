Runs 15 and 16: a wider ring block, and the speed-script netlist on the same floorplan
======================================================================================

Run 14 left one centre of overflow, the ring block. Two trials were taken to global routing from there.

Run 15 doubled the block's width (1,282 um, 2.6 times the ring's area at the placement density) with the
RTL and flow of run 14. Run 16 kept run 14's block and synthesized with ABC's speed script (``ABC_AREA =
0``), now that the per-stream incrementers, the joint estimator's table negate and the setup repair after
placement are in, to see how the route answers to the cell count.

::

   run 15   Total          1252492        986751           78.78%            23 / 25 / 111263
            [INFO GRT-0018] Total wirelength: 9356489 um
   run 16   80613 3.28E+06 cells
            Total          1272856        824503           64.78%            21 / 12 / 30659
            [INFO GRT-0018] Total wirelength: 7965594 um
            after the tree, slow corner, functional mode: wns -0.33 ns, tns -2.29 ns
            placed, slow corner, functional mode: wns -0.95 ns (u_joint/remainder_first)

==============================  ==============  ==============  ==============
figure                          run 14          run 15          run 16
==============================  ==============  ==============  ==============
ABC script                      map             map             speed
cells after synthesis           104,425         104,425         80,613
ring block width                641 um          1,282 um        641 um
placed WNS, slow, func          -0.13 ns        -0.93 ns        -0.95 ns
after the tree, slow, func      not timed       not timed       -0.33 ns
global-route wirelength         8.81 m          9.36 m          7.97 m
demand / capacity               73.6%           78.8%           64.8%
global-route overflow           74,382          111,263         30,659
==============================  ==============  ==============  ==============

The wider block spread the ring's selects but lengthened every net to the ring macros and the readers,
and the route got worse; the block stays at run 14's size. Run 16 shows how the overflow follows the cell
count: 23% fewer cells and 10% less wire cut it by 59%, and the route is still not clean. Its placed timing
misses the 5% bar by 0.33 ns in the joint estimator's divider, so run 14's synthesis stays in the flow.
Placements of near-equal netlists also differ by up to 13% in wirelength (runs 12 and 14), so single
trials of floorplan settings are judged with that spread in mind.

Run 15 also showed a difference between the flow's own repair and the functional mode: the repair after
placement ended at -0.006 ns with ``scan_en`` free, while the functional mode, with ``scan_en`` held at 0,
times ``u_joint/joint_pair`` at -0.93 ns through the scan flop's data pin.

The next work is an area pass on the largest units (joint estimator 35,773 cells, fine correlator 33,493,
flag search 14,782 with 4,053 flops), then the global route again. Not run: detailed routing.
