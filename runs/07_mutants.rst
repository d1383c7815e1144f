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

Second round
------------

The corners case now ends with a tail of its own draws, and the cfg reset run checks one more rule from the
interface specification. Each part aims at one survivor:

* pairs whose joint estimate sits next to a rounding step of rho or of the frequency step (3 and 28); the
  generator recomputes the condition from the model's results and refuses a case that loses it,
* a pair on stream 1 beyond sample 4,096 whose first burst matches at flag offset -1 (4),
* two wrong-flag candidates of streams 20 and 21 waiting in the flag search while stream 4's burst completes
  (25),
* the first access after a cfg reset must not be acknowledged within seven ``clk_cfg`` cycles of the
  release, since the synchronizer holds the bridge in reset for two edges (13).

::

   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   13,all,caught,test=cfg_reset,rtl/reset_sync.sv:12: u_cfg_reset.meta_q stuck at 1
   25,all,caught,test=corners,"rtl/flag_search.sv:170: bit 4 of 'entry_stream[i]' stuck at 0, ..."

==========================  ==============  ==============
figure                      75db7e7         this round
==========================  ==============  ==============
caught, all modules         24 of 30        29 of 30
caught, control logic       passes          16 of 20
bench CPU time              about 19 s      21.9 s
line coverage               not recorded    99.69%
branch coverage             not recorded    98.99%
==========================  ==============  ==============

Survivor 5 remains: it changes the ring's held test only at a beat index whose bits 20 to 7 are all ones,
about 2^21 beats of one stream, far beyond any bench run. Weaknesses of the new tests: the stream-busy test
relies on the flag search filling its lowest free table entry first, the rounding-step pairs are chosen by a
model-level proxy, and the seven-cycle check would fail an RTL that dropped the register file's documented
two-cycle acknowledge delay.
