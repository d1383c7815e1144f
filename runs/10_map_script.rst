Run 10: delay-target mapping and per-stream count incrementers
==============================================================

Commit dcac105 synthesizes with ABC's ``map`` script and a 4,800 ps target (``ABC_AREA = 1``) and gives each
ring stream its own count incrementer, so that the 32:1 select no longer lies between a count and its update.
Floorplan and flow are those of run 09, with the ring strip at 1.3 times the ring's area.

::

   104775 3.26E+06 cells
   [INFO FLW-0930] Ring fence: 10973 cells, 97809 um2, strip (5.52, 519.90) to (2105.42, 617.82).
   tns max -0.78
   wns max -0.25
   u_joint/remainder_second[9]$_DFFE_PP_/D   -0.25
   FLOORPLAN PASS: 0 failed

Placed timing at the slow corner is within 5% of the period for the first time (-0.25 ns against -0.625 ns).
The clock tree took 110 s. Repair after it, with both corners loaded, ended at +0.098 ns of setup slack and
added 610 hold buffers; the slowest register clock pin sees 5.48 ns of insertion delay at the slow corner.

Global routing of this database with lighter layer adjustments (0.25, 0.2, 0.1, 0.1) again needed extra
iterations. Its congestion report after five of them has the pattern of run 09: channel A's middle column
leads (3,965 horizontal overflow), followed by gcells over the south and middle macro rows that nets cross
for want of room in the channel. The nets named there are the ring's own: the scan enable leaf of one
stream's count reaches flops from x = 428 to 1,591 um, and the 32-way selects reach along the strip. A
strip the length of the channel spreads the ring's all-to-all selects over 2 mm.

==========================  ==============  ==============
figure                      run 08          run 10
==========================  ==============  ==============
cells after synthesis       78,257          104,775
placed WNS, slow, func      -5.04 ns        -0.25 ns
placed TNS                  -365 ns         -0.78 ns
utilization after placement 53.7%           54.3%
channel A density           46.8%           55.9%
channel B density           56.0%           51.1%
east column density         62.5%           59.1%
pocket density              47.8%           43.1%
setup after tree (flow)     not run         +0.098 ns
hold buffers                not run         610
==========================  ==============  ==============
