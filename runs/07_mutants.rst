Run 07: mutation check and the corners case
===========================================

The first mutation run on the bench (commit 6597ea5) caught 22 of the 30 mutants drawn over all modules,
against 26 needed; the 20 in control logic passed. Before that run could judge anything, the netlist it
simulates had pushed no candidate at all: the coarse lane's variable part-select write came out of Yosys as
a shift with a negative index, which Verilator 5.046 simulates as if the index were zero. The lane now
writes the byte through constant selects (commit 5135c5e), the same logic, and the unmutated netlist passes
every run.

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   note: survivor 22 (all): rtl/joint_estimator.sv:114: bit 4 of 'ref_second_im[lane]' inverted ...
   note: survivor 23 (all): rtl/fine_correlator.sv:899: the value after 'timing_phase_q[column] <= 2'b01;' stuck at 1

Most survivors sat where the cases were thin: a handful of pairs, and burst timing aligned to the sample
grid so that the timing phase was nearly always 00. The corners case adds 80 overlapping pairs 8 to 31
symbols apart on all 32 streams and bursts whose symbol timing lags the grid by a quarter to three quarters
of a sample, with the reference model's descriptors as before. It catches survivors 22 and 23.

==========================  ==============  ==============
figure                      6597ea5         75db7e7
==========================  ==============  ==============
bench runs                  11 pass         12 pass
caught, all modules         22 of 30        24 of 30
control logic               passes          passes
bench CPU time              about 12 s      about 19 s
==========================  ==============  ==============

Still open, with the reason each is hard to reach:

* 3 and 28 move the pair correlation R by a few units, which changes rho only near a rounding step of
  (R * 2114) >> 20; more pairs, or pairs chosen near a step, are the next test.
* 4 changes the first burst's flag end only above sample 4,096 with a negative flag offset; it needs long
  pairs with that offset.
* 25 needs two candidates of one stream 16 to 31 in flight while the first waits for later samples.
* 5 needs a held beat whose index has bits 20 to 7 all ones, about 2^21 beats of one stream (33 million
  cycles), beyond any bench run.
* 13 releases the clk_cfg reset one cycle early, which nothing at the ports can see.

Not run: gate-level simulation of the mutants' netlist outside the sign-off tool.
