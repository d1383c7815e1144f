Run 05: synthesis mapping against the size limit and placed timing
=====================================================================

Runs 01 to 03 used the synthesis settings that suit a large sky130hd block (``ABC_AREA = 1``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``). They gave 123,059 cells, of which 119,000 are logic cells
once buffers and ties are left out. The specification's planned size is 76,000 cells and the size check
allows 1.5 times that, 114,000, so that netlist fails the check whatever its timing. We therefore placed
the same RTL with two other mappings, each with the project's floorplan, scan and padding scripts
unchanged, and read timing at the slow corner in functional mode with placement parasitics.

* Run 05a: the ABC speed script with the platform's full-adder map, so every adder becomes a ripple chain
  of ``fa`` cells (commit 6992c35, before the sample ring was re-timed).
* Run 05c: the ABC speed script with no full-adder map, so ABC builds the adders itself (commit 5ce8159).

::

   05a  54883 cells, chip area 3134549 um2 (macros 2467020)
        worst slack max -12.82, tns max -4154.80
        u_flag/read_stream[2] -> u_ring/read1_select_q[0][0]   ... maj3 maj3 maj3, 12 carry stages   19.4 ns
   05c  71019 cells, chip area 3164724 um2
        worst slack max -4.64, tns max -595.64
        u_flag/count_stream[0] -> u_flag/count_margin[22]                                          15.9 ns

The standard-cell area is the same within 1% in all three mappings (about 0.67 to 0.70 mm2 before
placement buffers), so the die does not move. The ripple map is smallest but puts about 1 ns a bit on
every add at this corner; ABC's own adders cost 16,000 more cells and stay well inside the size limit.

==========================  ==============  ==============  ==============
figure                      runs 01 to 03   run 05a         run 05c
==========================  ==============  ==============  ==============
cells after synthesis       123,059         54,883          71,019
size check (114,000)        fails           passes          passes
WNS clk_core, func          -5.87 ns        -12.82 ns       -4.64 ns
TNS clk_core, func          -2014 ns        -4155 ns        -596 ns
==========================  ==============  ==============  ==============

The flow now uses the mapping of run 05c. The paths left in run 05c are stage depth in the joint
estimator's divider and absolute values, the fine correlator's peak search and cycle counter, and the flag
search's count margin behind the ring's combinational count lookup; they went to the RTL, where each is
split over two cycles. The runs differ in RTL as well as mapping (05a has the old sample ring), so the
table compares mappings only where the paths are common: the joint estimator's divider step read -7.12 ns
in 05a and -4.23 ns in 05c, and the flag search's count margin -5.38 ns and -4.64 ns.

Not checked in these runs: clock tree, routing, hold at the fast corner, shift mode.
