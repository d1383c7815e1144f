==============================
AIS burst detector: the design
==============================

The AIS burst detector sits between the channelizer and the demodulator of the VDES receiver. It takes 32
sample streams (eight beams by four GMSK channels) and sends one 64-bit descriptor for every AIS burst whose
training sequence and start flag it confirms. It is one flat block in sky130hd with nine SRAM macros and 60,484
standard cells as synthesized, clocked at 80 MHz (``clk_core``) with a 25 MHz register port (``clk_cfg``).

This document is the specification of the block. The ports, their handshakes and the register map are
specified in the interface specification, and the chip-level view is in the integration notes. All arithmetic here is
exact integer arithmetic, and the reference model (``model/``) and the RTL must give bit-identical descriptors
for the same input beats. The order of descriptors across streams may differ.

Notation
========

We use these conventions throughout:

* ``>>`` on a signed value is an arithmetic shift, so it rounds towards minus infinity.
* ``a mod 2^k`` is always in ``0 .. 2^k - 1``, also for a negative ``a``.
* ``mag(re, im) = max(|re|, |im|) + (min(|re|, |im|) >> 1)``.
* ``sign(v)`` is +1 for a positive and -1 for a negative value.
* ``conj`` is the complex conjugate, and a complex value is written as a pair (re, im).
* A "beat" is one intake transfer, two consecutive complex samples of one stream.

Data flow
=========

Every stream delivers 38,400 complex 8-bit samples a second, four per 9,600-baud symbol. All 32 streams
together bring 614,400 beats a second, one beat per 130.2 ``clk_core`` cycles on average.

A beat passes through the block as follows:

#. The intake takes the beat through a two-entry skid buffer.
#. In the same cycle that the coarse lane accepts it, the beat is written to the sample ring, which holds the
   last 96 beats (48 symbols) of every stream.
#. The coarse lane correlates the stream's one-symbol differential products against the AIS training sequence
   and start flag under nine Doppler hypotheses. When both the whole-pattern metric and its flag part pass their
   thresholds, it pushes a two-word candidate record into the candidate queue.
#. The fine correlator takes one candidate at a time, reads its 128-sample window from the ring and correlates
   it against 32 frequency-rotated references on a grid of timing, frequency and polarity.
#. The best grid point goes to the joint estimator and the flag search side by side. The joint estimator works
   out the amplitude, jointly with the stream's last sent burst when the two overlap. The flag search reads the
   samples around the predicted flag again, demodulates them differentially and looks for the HDLC flag.
#. A confirmed burst leaves as a descriptor through a four-entry FIFO on the east port.

A stalled descriptor port backs up the flag search, the array and the candidate queue. It never backs up the
intake, because the channelizer's samples cannot wait. A long stall therefore ends in queue overflow and stale
drops, which are counted.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 36 14 10

   * - unit
     - modules
     - function
     - macros
     - cells
   * - intake and sample ring
     - ``intake``, ``sample_ring``
     - skid buffer, per-stream counts, ring writes, read arbitration
     - ``ring0`` .. ``ring5`` (512x32)
     - 5,943
   * - coarse detector
     - ``coarse_detector``
     - differential products, nine hypotheses, running sums, thresholds
     - ``coarse0``, ``coarse1`` (512x32)
     - 6,020
   * - candidate queue
     - ``candidate_queue``
     - FIFO of 128 candidate records
     - ``queue`` (256x32)
     - 569
   * - fine correlator
     - ``fine_correlator``, ``mac_cell``
     - 2 x ``ARRAY_ROWS`` complex MAC array, reference generator, peak search
     - none
     - 26,735
   * - joint estimator
     - ``joint_estimator``
     - single and joint amplitudes
     - none
     - 10,600
   * - flag search
     - ``flag_search``
     - differential demodulation, NRZI decoding, flag match, last-burst table
     - none
     - 9,076
   * - descriptor output
     - ``descriptor_out``
     - four-entry FIFO and the east port register
     - none
     - 444
   * - registers
     - ``register_file``, ``cfg_bridge``
     - register file on ``clk_core``, four-phase bridge on ``clk_cfg``
     - none
     - 1,076

The cell figures are the synthesized counts of the RTL as frozen, 60,484 in all with the reset synchronizers and
top-level cells (632,417 um2, ``make cell-count``). This is the block's planned size. The first plan estimated
38,000 cells at 8 array cells. The fine correlator is larger than that estimate because each MAC cell takes about
2,250 cells, the joint estimator because each of its two complex lanes has its own reference generators, and
the flag search because its last-burst table of 32 entries of 98 bits stays in flops with its read select (the
coarse macros have only 64 spare words each). Before the size revision the block had 79,151 cells, 29,901 of
them in an eight-lane joint estimator. Only the wrappers ``sram_512x32``,
``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync`` instantiate kit cells or macros. Inside each SRAM
wrapper the macro instance is named ``macro``.

The SRAM wrappers
-----------------

Each wrapper registers enable, write enable, address and write data (without reset) and drives port 0 of the
macro from those registers. Port 1 is tied off. An output register captures the macro's data on the edge after
a read and holds it until the next read. A read presented in cycle c gives ``read_data`` in cycle c+3. A write
presented in cycle c lands at the end of cycle c+1, and a read presented in cycle c+1 or later returns the new
word. The contents are unknown at power-up, and no macro is cleared by reset except the two coarse macros,
which the coarse lane sweeps.

Clocks and resets
=================

``clk_core`` (80 MHz, 12.5 ns) clocks everything except the bridge half of the register port, which runs on
``clk_cfg`` (25 MHz, 40 ns). The two clocks are asynchronous. In scan shift mode both run at 20 MHz and are
timed apart.

Each domain has its own active-low reset, asserted asynchronously and released through ``reset_sync`` (two
flops cleared by the raw reset, D tied high). With ``test_mode`` high the raw reset goes straight through, so
scan controls the resets from the pins.

The register request crosses from ``clk_cfg`` to ``clk_core`` as a level (``req_level``) through ``sync_2ff``, and
the acknowledge comes back the same way (``ack_level``). Address, write flag and write data sit in hold registers
in the bridge, and the read data sits in a hold register in the register file. None of the hold registers has a
reset. Each is loaded only for a new request (bridge) or by a read (register file), so it is stable whenever
the level that qualifies it is in flight.

A core reset alone (``rst_core_n``) does the following:

* Every core register returns to its reset value. Stream counts and ring fills go to zero, so the ring reads
  as empty although its macros are not cleared. The queue, the array, the joint estimator, the flag search's
  four-entry table and last-burst table, and the descriptor FIFO are emptied. A descriptor that was offered and
  not taken is lost.
* The register file returns to the reset values of the register map, counters included.
* After release the coarse lane sweeps both coarse macros (1,024 words, written in parallel in 512 cycles).
  ``in_ready``, ``desc_valid`` and ``cfg_ack`` stay low until the sweep ends, so no port accepts a transfer
  while the logic behind it is in reset.
* Sample indices restart at zero for every stream.
* ``ack_level`` drops. A register request whose level is still high is served after the sweep with the data in
  the bridge's hold registers. The bridge itself is not disturbed.

A cfg reset alone (``rst_cfg_n``) drops ``req_level`` and ``cfg_ack``, clears ``cfg_rdata`` and returns the bridge
to idle. The hold registers keep their values until the bridge takes the next request. The data path, the
register contents and the descriptors are not affected. The core performs a request two cycles after accepting
it, on the edge that raises ``ack_level``, and only if it still sees ``req_level`` high then. A request in flight
at the reset is therefore either performed once with its own data or not at all.

The reset also clears the bridge's acknowledge synchronizer, while ``ack_level`` may still be high from a request
made before it. The bridge takes no request on its first two ``clk_cfg`` edges out of reset (a two-flop shift
register cleared with it), because those edges refill the synchronizer from ``ack_level``. From the third edge on
it takes a request once the synchronized acknowledge is low. Two edges are enough with ``clk_core`` running, since
the core drops ``ack_level`` within four ``clk_core`` cycles (50 ns) of the reset and the first sample is taken at
least two ``clk_cfg`` cycles (80 ns) after it. With ``clk_core`` stopped the sample is the level the core holds,
so a high acknowledge holds the request until the core has seen ``req_level`` low. The exact outcomes at the
register port are listed in the interface specification.

Samples and the sample ring
===========================

Every stream counts its samples from zero after a core reset, modulo 2^24. Beat ``b`` of a stream holds samples
``2b`` (low half of ``in_data``) and ``2b+1``. A stream's ``count`` is the number of samples received (twice the
number of beats), 24 bits wide, and beat indices are 23 bits wide.

The ring keeps, per stream, the number of beats received (23 bits) and a fill count (valid beats, saturating at
96). Both are cleared by a core reset. Beat ``b`` of stream ``s`` is stored in slot ``k = b mod 96``, in macro
``ring[k mod 6]`` at address ``s*16 + k/6`` (integer division). Because 96 is 3 x 32, the slot can be formed as
``k = 32*((b >> 5) mod 3) + (b mod 32)``. One ring word is one beat, exactly as it arrived on ``in_data``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7:0]
     - I of sample ``2b``, two's complement
   * - [15:8]
     - Q of sample ``2b``
   * - [23:16]
     - I of sample ``2b+1``
   * - [31:24]
     - Q of sample ``2b+1``

A read of beat ``b`` returns zero data unless the beat is held, that is unless ``(beats - 1 - b) mod 2^23 < fill``
with the count and fill seen in the cycle of the grant. Samples outside the ring therefore read as zero
everywhere.

Only port 0 of each macro is used. One access a cycle enters a registered access stage, which forms the slot, macro
and address and drives the macros in the next cycle. The ring write goes first, then read port 0 (fine correlator),
then read port 1 (flag search), whatever macros they address. A read is therefore refused in any cycle with a
write, and read port 1 waits in every cycle in which port 0 requests. A refused reader keeps its request and waits.
Ring writes are at least 16 cycles apart, because the coarse lane takes a new beat at most every 16 cycles, so a
reader loses at most one cycle in 16 to them.

A write goes to its macro one cycle after the intake handshake. A granted read returns its data exactly
``RD_LATENCY = 10`` cycles after the grant, in grant order. The read data is valid only in the cycle in which
``read_valid`` is high, so a reader must take it then. There are three count lookups: the coarse lane's gives the
count of the beat's stream, and each reader's gives the count of the stream that it reads. The count seen by them
changes in the cycle after the write, and a read of the new beat granted from that cycle on returns the new word.

Read chain
----------

The read data of the six macros is brought to the readers by a chain of registered stages, one at the port-0 pins
of each macro, which runs east along channel A. A read reaches the stage at chain position ``p`` in the cycle
``p + 4`` after its grant, when its word stands in the macro wrapper's output register. That stage takes its own
macro's word if the read addressed its macro and the beat is held, and otherwise passes on the word of the stage to
its west. The stage of ``ring0``, at the west end, passes on zero instead. A select bit for each stage travels along
the chain with the read, and exactly one 32-bit word leaves the east stage for both readers. The latency is
therefore the four cycles from the grant to the wrapper's output register and one cycle for each of the six stages.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - position ``p``
     - macro
     - macro column
     - refusal after a read of the macro
   * - 0
     - ``ring0``
     - west
     - 0 cycles
   * - 1
     - ``ring3``
     - west
     - 1 cycle
   * - 2
     - ``ring1``
     - middle
     - 2 cycles
   * - 3
     - ``ring4``
     - middle
     - 3 cycles
   * - 4
     - ``ring2``
     - east
     - 4 cycles
   * - 5
     - ``ring5``
     - east
     - 5 cycles

A macro's output register must hold the word until its stage takes it. A read is therefore also refused in the
``p`` cycles that follow the grant of a read of the same macro, ``p`` being that macro's position. Consecutive
beats lie in consecutive macros, and each reader alone puts six cycles or more between two reads of one macro,
because the fine correlator reads consecutive beats and the flag search reads every second beat at most every
second cycle. The refusal therefore meets only a read that closely follows the other port's read of the same macro.

Coarse detector
===============

The coarse lane handles one beat at a time and takes at most 20 cycles a beat, against 130.2 available. It
evaluates two sample phases per symbol, the second sample of each beat, and leaves the full timing resolution to
the fine correlator. Because the second sample is the later one, the flag's last sample, or the sample after
it, is evaluated in the beat that holds the last sample, so that candidate needs no later beat of the stream.
The beat before often passes as well. When the flag's last sample is the first of its beat, that earlier
candidate usually gives the descriptor, with a count one sample early. The nine hypotheses ``h_idx = 0 .. 8``
stand for a Doppler shift of ``(h_idx - 4)`` kHz.
Derotating by ``h`` kHz and then forming the one-symbol differential product equals forming the plain product and
rotating it by a constant of 37.5 degrees per kHz, so the lane forms the product once and rotates it nine times.

Arithmetic
----------

For a beat of stream ``s`` with beat index ``b`` we define the phase ``p = b mod 2`` and the symbol index
``t = b >> 1``. The evaluated sample ``x`` is the second sample of the beat (bits [31:16], sample ``2b+1``), and
``y`` is the second sample of beat ``b-2`` of the same stream, taken from the beat history. The lane then does
the following, in order:

#. Differential product ``d = x * conj(y)``::

      d_re = xi*yi + xq*yq
      d_im = xq*yi - xi*yq

#. Quantization of ``d`` to ``q = (qi, qq)`` with each component in {-3, -1, +1, +3}. The magnitudes are (3, 1)
   if ``8*|d_im| < 5*|d_re|``, else (1, 3) if ``5*|d_im| > 8*|d_re|``, else (1, 1). A component is negative when
   the corresponding component of ``d`` is below zero, and zero counts as positive. A component is coded in
   two bits ``{sign, big}`` (sign 1 for negative, big 1 for magnitude 3), and a history entry is the four bits
   ``{qi code, qq code}``.

#. Rotation. With the tables::

      C = [-4, -2,  1,  4,  5,  4,  1, -2, -4]
      S = [-3, -5, -5, -3,  0,  3,  5,  5,  3]

   indexed by ``h_idx``, the rotated value is ``v_h(q) = qq*C[h] - qi*S[h]``. ``(C, S)`` is about 5 times the
   cosine and sine of the phase that ``h`` kHz adds over one symbol, so ``v_h`` is the imaginary part of ``q``
   derotated by it. Because a quantized product never has both magnitudes 3, ``|v_h| <= 17``. The scale of 5
   separates 0 Hz from +/-1 kHz, which a scale of 3 cannot do because it gives ``C = 3`` for all three.

#. History. Each (stream, phase) keeps the last 32 quantized products. Entry 0 is the newest (symbol ``t-1``)
   and entry 31 the oldest (symbol ``t-32``), as they stand before this beat's update.

#. Running sums. Each (stream, hypothesis, phase) keeps four 8-bit signed sums ``R_0 .. R_3``. The beat updates
   one of them::

      R_(t mod 4) += v_h(entry 7) - v_h(entry 31)

   Entry 7 is symbol ``t-8`` and entry 31 is symbol ``t-32``. After the update each ``R_m`` is the sum of
   ``v_h`` over the six symbols ``u`` with ``u mod 4 = m`` in ``t-31 .. t-8``, the training part of the pattern.
   It therefore stays within -102 .. 102 and never wraps, and ``|M|`` below stays within 544.

#. Pattern metric. The training levels are ``P = [-1, -1, +1, +1]`` by pattern symbol ``k mod 4`` (``k = 0 .. 23``)
   and the flag levels are ``b_24 .. b_31 = [-1, -1, -1, -1, -1, -1, -1, +1]``. Pattern symbol ``k`` is stream
   symbol ``t - 31 + k``, so with the sums after the update::

      T(h) = sum over m = 0..3 of  P[(m - t + 31) mod 4] * R_m(h)
      F(h) = sum over i = 0..7 of  b_(24+i) * v_h(symbol t-7+i)
      M(h) = T(h) + F(h)

   Symbol ``t`` is the current ``q`` and symbols ``t-7 .. t-1`` are history entries 6 .. 0.

#. Best hypothesis. We take the ``h_idx`` with the largest ``|M|``, and on a tie the lowest ``h_idx``. With
   ``sgn = +1`` if ``M >= 0`` and -1 otherwise, the polarity is ``pol = (M < 0)``.

   Note that ``C`` and ``S`` at ``h_idx + 5`` are the negatives of those at ``h_idx`` for ``h_idx = 0 .. 3``
   (the two rotations are 187.5 degrees apart), so ``|M|`` always ties between them and the lane picks
   ``h_idx = 0 .. 3`` with the opposite polarity. The inverted reading of the fine grid for ``h_idx`` covers the
   frequency of ``h_idx + 5``, so no burst is lost by this.

#. Push. A candidate is pushed when ``detect_enable`` is set, ``|M| >= threshold_total``,
   ``sgn*F >= threshold_flag`` and the candidate is not suppressed. The stream's last-push word suppresses it
   when that word is valid, ``(b - b_last) mod 2^21 <= 8`` and ``|M| <= |M_last|``. A stronger candidate within
   the 8 beats is pushed. Every push rewrites the last-push word with ``b mod 2^21`` and ``|M|``, also when the
   queue then drops the record.

#. Write-back. The history shifts by one (the new entry 0 is ``q``), and the sums, history and beat history are
   written back.

The state is updated on every beat, whether or not ``detect_enable`` is set, so detection starts without a
warm-up when it is enabled. The suppression window is compared modulo 2^21 beats, so a candidate that comes 2^21
to 2^21 + 8 beats (about 109 s) after the stream's last push, with no push in between, is also suppressed unless
it is stronger. We accept this.

The flag threshold is what keeps a burst from triggering early. The training repeats every four symbols after
NRZI, so four symbols before the flag ends the whole-pattern correlation already reaches 0.73 of its peak,
while the flag part agrees in only 2 of its 8 symbols there. The sign of ``M`` carries the NRZI start level,
because inverted levels negate every differential product and would otherwise look like a 4.8 kHz shift.

Coarse state
------------

The state takes 896 words, plus 32 last-push words, in the 1,024 words of ``coarse0`` and ``coarse1``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - state
     - words
     - layout
   * - running sums, per stream, hypothesis and phase
     - 576
     - byte ``m`` (bits [8m+7:8m]) is ``R_m``, signed
   * - history, per stream and phase, 32 entries of 4 bits
     - 256
     - history word ``w`` holds entries ``8w .. 8w+7``, entry ``8w+j`` in bits [4j+3:4j] with the ``qi`` code in
       its high two bits
   * - beat history, per stream and phase
     - 64
     - the second sample of the last beat of phase ``p`` in bits [15:0] (I in [7:0]), zero in [31:16]
   * - last push, per stream
     - 32
     - bit 31 valid, [30:21] ``|M_last|``, [20:0] ``b_last`` (beat index mod 2^21)

The address is ``a = s*16 + p*8 + i``. The hypotheses alternate between the macros, so that a read and the
write-back of an earlier hypothesis go to different macros:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - ``i``
     - ``coarse0``
     - ``coarse1``
   * - 0
     - sums, ``h_idx`` 0
     - sums, ``h_idx`` 1
   * - 1
     - sums, ``h_idx`` 2
     - sums, ``h_idx`` 3
   * - 2
     - sums, ``h_idx`` 4
     - sums, ``h_idx`` 5
   * - 3
     - sums, ``h_idx`` 6
     - sums, ``h_idx`` 7
   * - 4
     - sums, ``h_idx`` 8
     - history word 2
   * - 5
     - history word 0
     - history word 3
   * - 6
     - history word 1
     - last push (``p = 0`` slot only, unused for ``p = 1``)
   * - 7
     - beat history
     - unused

After a core reset the sweep writes all 1,024 words. History, beat history and last-push words become zero
(code 0 is the quantized value (+1, +1), and a zero last-push word is invalid). Each running-sum byte becomes
``6*v_h(code 0) = 6*(C[h] - S[h])``, the value of six reset history entries, so the sums agree with the history
from the first beat. Every byte of a sum word is the same:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30

   * - ``h_idx``
     - byte
     - word
   * - 0
     - -6
     - ``0xFAFAFAFA``
   * - 1
     - 18
     - ``0x12121212``
   * - 2
     - 36
     - ``0x24242424``
   * - 3
     - 42
     - ``0x2A2A2A2A``
   * - 4
     - 30
     - ``0x1E1E1E1E``
   * - 5
     - 6
     - ``0x06060606``
   * - 6
     - -24
     - ``0xE8E8E8E8``
   * - 7
     - -42
     - ``0xD6D6D6D6``
   * - 8
     - -42
     - ``0xD6D6D6D6``

The unused words are written with zero as well. ``sweep_done`` rises when the sweep ends and stays high until
the next core reset.

Candidate record
----------------

A candidate is two 32-bit words. Entry ``e`` of the queue occupies addresses ``2e`` and ``2e+1`` of the 256x32
macro, so the macro holds 128 records. The queue's output register, which offers the head record to the array,
holds one more.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - 0
     - [31:27]
     - stream
   * - 0
     - [26:23]
     - ``h_idx``
   * - 0
     - [22]
     - phase ``p``
   * - 0
     - [21]
     - ``pol``
   * - 0
     - [20:11]
     - ``|M|``
   * - 0
     - [10:0]
     - zero
   * - 1
     - [31:24]
     - zero
   * - 1
     - [23:0]
     - ``n0 = 2b mod 2^24``, the index of the beat's first sample (the evaluated sample is ``n0 + 1``)

The queue is a FIFO. A push into a full queue drops the new record and pulses ``queue_drop_event``.

Reference tables
================

``scripts/gen_tables.py`` generates ``rtl/pattern_rom.sv``, ``rtl/sincos_rom.sv`` and ``model/tables.py`` from
the same definitions, so the model and the RTL use identical tables.

``pattern_rom`` maps the sample index ``n = 0 .. 127`` to ``phi[n]``, the phase of the 32-symbol pattern (24
training and 8 flag symbols, levels as for the coarse lane). The modulation is GMSK with BT 0.4 and modulation
index 0.5, so a level of +1 advances the phase by pi/2 per symbol. Sample ``n`` lies at ``(n+1)*T/4`` from the
pattern start. The symbols before the pattern are taken at level +1 and those after it at level 0 (the data that
follows the flag is unknown, so its mean is used). The phase is relative to the pattern start, in units of
2*pi/1024, rounded half away from zero and then taken modulo 1024.

``sincos_rom`` maps an angle ``a = 0 .. 255`` (units of 2*pi/256) to ``round(63*cos(2*pi*a/256))`` and
``round(63*sin(2*pi*a/256))``, rounded half away from zero, as 7-bit signed values.

The NCO step for a frequency ``f`` in units of 25 Hz is a 16-bit phase increment per sample::

   step(f) = floor((f*128 + 1) / 3)

This is ``f*65536/1536`` rounded to the nearest integer, since one unit at 38,400 samples a second is 1/1536 of a
cycle per sample.

The reference for a frequency ``f`` and polarity ``pol`` is::

   phase_n = ((pol ? -phi[n] : phi[n]) * 64 + n*step(f)) mod 2^16
   angle_n = phase_n >> 8
   ref[n]  = (cos_value, sin_value) of sincos_rom(angle_n),  n = 0 .. 127

Fine correlator
===============

Frequencies in the fine correlator are in units of 25 Hz. A candidate brings ``(h_idx, pol_c, n0)`` and is
evaluated on a grid of 32 points ``q = 0 .. 31``, eight frequencies by four timings. The frequency point is
``fp = q >> 2`` and the timing index ``ti = q & 3``. The window of point ``q`` ends at sample
``e = n0 - 2 + ti``, so the grid covers window ends ``n0 - 2 .. n0 + 1``. The last of them is the evaluated
sample, the newest sample of the candidate's beat, so the grid needs no later beat.

Fine grid
---------

With ``fh = 40*(h_idx - 4)`` (the coarse hypothesis in 25 Hz units) the eight frequency points are:

* for ``h_idx = 4``, ``f = -21, -15, -9, -3, 3, 9, 15, 21`` for ``fp = 0 .. 7``, all with ``pol = pol_c``.
* for any other ``h_idx``, with ``fa = fh - 192*sign(fh)`` (the frequency at which the inverted reading puts
  the burst), ``f = fh - 15, fh - 5, fh + 5, fh + 15`` with ``pol_c`` for ``fp = 0 .. 3`` and
  ``f = fa - 15, fa - 5, fa + 5, fa + 15`` with the inverted polarity for ``fp = 4 .. 7``.

The points 192 units apart are the two NRZI polarity readings. Inverted levels negate every differential
product, which the coarse lane cannot tell from a shift of 4.8 kHz. For ``h_idx = 4`` the other reading would
lie at +/-4.8 kHz, outside the +/-4 kHz range, so that hypothesis spends all eight points on frequency. The
points of one reading are 10 units (250 Hz) apart, because a coherent sum over 128 samples (3.33 ms) has its
first null at 300 Hz. The full grid, in 25 Hz units:

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - ``h_idx``
     - ``fh``
     - ``fp`` 0 .. 3, ``pol_c``
     - ``fp`` 4 .. 7, inverted
   * - 0
     - -160
     - -175, -165, -155, -145
     - 17, 27, 37, 47
   * - 1
     - -120
     - -135, -125, -115, -105
     - 57, 67, 77, 87
   * - 2
     - -80
     - -95, -85, -75, -65
     - 97, 107, 117, 127
   * - 3
     - -40
     - -55, -45, -35, -25
     - 137, 147, 157, 167
   * - 4
     - 0
     - -21, -15, -9, -3
     - 3, 9, 15, 21 (``pol_c``)
   * - 5
     - 40
     - 25, 35, 45, 55
     - -167, -157, -147, -137
   * - 6
     - 80
     - 65, 75, 85, 95
     - -127, -117, -107, -97
   * - 7
     - 120
     - 105, 115, 125, 135
     - -87, -77, -67, -57
   * - 8
     - 160
     - 145, 155, 165, 175
     - -47, -37, -27, -17

Correlation and peak
--------------------

For every point, with ``x`` the 8-bit samples of the stream and ``ref`` the reference of the point's ``(f, pol)``::

   C(q) = sum over n = 0..127 of  x[e - 127 + n] * conj(ref[n])
   re += xi*ref_re + xq*ref_im
   im += xq*ref_re - xi*ref_im

The accumulators are 24 bits wide and cannot overflow (at most 128 x 2 x 128 x 63 in magnitude). Samples that
the ring does not hold read as zero.

The best point is the one with the largest ``mag(C(q))``, and on a tie the lowest ``q``, whatever order the
passes run in. Its neighbours are ``m_prev`` and ``m_next``, the magnitudes at ``ti - 1`` and ``ti + 1`` of the same
frequency point, taken as zero outside ``0 .. 3``. The timing phase is ``2'b01`` if
``m_next - m_prev > (mag >> 2)``, ``2'b11`` if ``m_prev - m_next > (mag >> 2)``, and ``2'b00`` otherwise, where
``mag`` is the best point's magnitude.

Stale check
-----------

The earliest sample of the grid is ``n0 - 129``, and the ring holds the last 192 samples of a stream. The array
therefore calls a candidate stale when ``(count - n0) mod 2^24 > 63``, using the stream's count. It checks before
the first ring read and again after the last. A stale candidate is dropped with ``stale_event`` and gives no
result. The check uses the full 24-bit sample count, so it cannot alias after a long stall.

The first check samples the count in the cycle after the acceptance and forms the age over the next two cycles,
so a candidate that is stale there leaves the array 4 cycles after its acceptance (``ARRAY_CYCLES`` reads 4). The
second check samples the count one cycle after the last ring read has returned, and a candidate found stale
there is dropped at the end of its run instead of giving a result.

Result
------

The array passes on: stream, ``e`` and ``(f, pol)`` of the best point (``f`` 9-bit signed), the timing phase,
``c_re`` and ``c_im`` (24-bit signed), the magnitude (25 bits) and ``quality = min(63, |M| >> 3)`` from the
candidate record. For the ``ARRAY_CYCLES`` register it reports the cycles each candidate spent in the array, as
the interface specification defines them.

The result waits in the array's output register until the joint estimator and the flag search take it together,
which they do as soon as the joint estimator is idle and the flag search can accept it (see Flag search). The array
goes on with the next candidate meanwhile and keeps that one's result until the register is free. The cycles that a
candidate waits there count in ``ARRAY_CYCLES``.

Array mapping
-------------

The array has two columns and ``ARRAY_ROWS`` rows. Each ``mac_cell`` does a pipelined complex multiply and closes
its 24-bit complex accumulate in one cycle. References flow down the columns and move one row a cycle, so a
column is a frequency point. Samples flow across the rows, reaching both columns of a row, and move one row every
two cycles. Each row therefore sees the samples one position later relative to the reference than the row
above, so a row is a timing offset. This is the systolic arrangement of "Scalable Effort Hardware Design:
Exploiting Algorithmic Resilience for Energy Efficiency", Section 5.1.

A candidate is 32 points of 128 complex MACs, 4,096 MACs in all. At ``ARRAY_ROWS = 4`` (8 cells) the four rows
are the four timings and the two columns two frequency points, so one pass covers eight points and four passes
cover the grid. Pass ``k`` (0 .. 3) covers ``fp = 2k`` and ``2k + 1``, and row ``r`` computes timing index
``ti = 3 - r``, because the lower rows see the samples later. Every pass streams the same 131 samples (128 plus
three rows of offset) and needs a fill of ``ARRAY_ROWS + 1`` cycles. Each pass therefore reads again the 66 beats
that hold samples ``n0 - 130 .. n0 + 1``, 264 ring reads a candidate, with at most eleven of them requested and
not yet fed. The fill of each pass is overlapped with the end of the one before.

Uncontended means that no other candidate is ahead of it in the queue, the array, the joint estimator or the flag
search and ``desc_ready`` is high, with beats arriving at the channelizer's rate. Uncontended, a candidate takes
``546 + RD_LATENCY`` cycles from its acceptance to the result, 556 with the ring's latency of 10. The limit is
576 cycles from leaving the queue to the result, uncontended.

Another ``ARRAY_ROWS`` changes the time a candidate may take to ``4,608 / cells`` cycles (the limits hold
``cycles x cells <= 4,608``). The plain row mapping cannot meet that, because the rows are exactly the four
timings and the 32 points do not divide into whole passes at other sizes. A change of ``ARRAY_ROWS`` is therefore
allowed only with a mapping that spreads the 4,096 MACs evenly over the cells, for example by splitting a point's
window across two cells and adding their partial sums, and that mapping must be written into this section before
the parameter changes. The RTL supports only ``ARRAY_ROWS = 4`` and stops elaboration on any other value.

Clock gating
------------

Each array row has its own clock gate, enabled while the row holds work, and the array control has one more.
An enable must be exact. When it is low, no register behind the gate may need to change.

Joint estimator
===============

The flag search owns a per-stream table of the last sent burst descriptor, and the joint estimator reads it.
An entry holds ``valid``, ``e1``, ``o1`` (the flag offset), ``f1``, ``pol1``, ``tp1``, ``c1`` and ``quality1``, and
only a burst whose descriptor has been sent ever enters it. A candidate that the flag search rejects never becomes
the first burst of a pair and never makes a later candidate a duplicate. Each component of ``c1`` is stored in 22
bits and sign-extended to 24 bits on the read port. This is exact, because a correlation sum never reaches 2^21
in magnitude (at most 128 x 128 x 90, as ``|cos_value| + |sin_value| <= 90`` in the sine table).

For a new result (stream ``s``, ``e2``, ``f2``, ``pol2``, ``c2``) the estimator decides:

* Pair, if the entry is valid and ``0 < (e2 - e1) mod 2^24 < 128``, so that the two patterns overlap.
* Single otherwise, with ``amp = min(4095, mag(c2) >> 9)``.

For a pair, with ``D = (e2 - e1) mod 2^24`` and the references ``ref1`` of ``(f1, pol1)`` and ``ref2`` of
``(f2, pol2)`` as in the reference tables::

   R_re = sum over n = D..127 of  r1re[n]*r2re[n-D] + r1im[n]*r2im[n-D]
   R_im = sum over n = D..127 of  r1im[n]*r2re[n-D] - r1re[n]*r2im[n-D]
   rho_re = (R_re * 2114) >> 20          Q10
   rho_im = (R_im * 2114) >> 20
   rr     = rho_re^2 + rho_im^2          Q20

The factor 2114/2^20 is the reciprocal of the reference energy (128 x 63^2), so identical references give
``rho`` of about 1.0. The pair is a duplicate if ``rr > (pair_bound << 10)`` or ``rr >= 2^20``, and then no
division takes place. Otherwise, with ``den = 2^20 - rr``::

   num2_re = c2re*1024 - (rho_re*c1re - rho_im*c1im)
   num2_im = c2im*1024 - (rho_re*c1im + rho_im*c1re)
   num1_re = c1re*1024 - (rho_re*c2re + rho_im*c2im)
   num1_im = c1im*1024 - (rho_re*c2im - rho_im*c2re)
   amp2 = min(4095, floor(mag(num2)*1024 / den) >> 9)      the new burst
   amp1 = min(4095, floor(mag(num1)*1024 / den) >> 9)      the first burst

Both quotients are of non-negative values, and ``den`` is at least 1 whenever a division takes place.

The estimator takes only the array's result, in the cycle in which the flag search takes it. It captures the
stream's table entry one cycle after the accept, because the flag search reads the table from a registered index.
It takes nothing new until it has answered, and the array's result waits meanwhile, so the datapath can be
time-shared:

* Two complex lanes form the cross-correlation, one term each a cycle. Each lane has its own pair of reference
  generators and is fed ``ref1[n]`` and ``ref2[n-D]`` in the same cycle. In issue ``k`` (0 .. 63) lane ``l``
  takes ``n = 2k + l``.
* All 128 terms are issued whatever ``D``, and a term with ``n < D`` is zeroed. The timing of a pair therefore
  does not depend on ``D``.
* ``R`` stays in carry-save form until the last term. It is then resolved by the adder that follows the
  multiplier.
* One 12 x 25 multiplier with an adder behind it forms ``rho``, ``den`` and the four numerator components, one
  product a cycle. ``rho`` is formed as ``(R * 1057) >> 19``, which is equal to ``(R * 2114) >> 20`` and keeps
  the constant within 12 bits. Every other value takes two cycles.
* One radix-2 divider computes ``amp2`` and then ``amp1``, twelve steps each. The last step of ``amp2`` keeps only
  its quotient bit and loads ``mag(num1)`` in the same cycle. The second division therefore follows without a
  gap.

For a pair, counted from the accept, the terms are issued in cycles 4 to 67, and ``rho_re`` and ``rho_im`` are
ready in cycles 76 and 77. The duplicate test is decided and ``den`` is ready in cycle 80. The divider steps run in
cycles 87 to 110.

The answer (single, pair or duplicate, the amplitude of the new burst, the joint amplitude of the first burst for a
pair, and the table fields it used) comes a fixed number of cycles after the accept:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - result
     - cycles
   * - single
     - 4
   * - duplicate, ``|rho|^2`` above the bound
     - 81
   * - pair
     - 111

Flag search
===========

The flag search runs beside the joint estimator on every array result and reads the ring through read port 1.
It tries the flag offsets ``o`` in symbols in the order 0, -1, +1, -2, +2, and the first match wins. Offset +1 is
tried twice, as described below.

For offset ``o`` the flag ends at sample ``a7 = e + 4*o``, and the symbol ends are ``a_i = a7 - 4*(7 - i)`` for
``i = -1 .. 7``. For every ``a_i``::

   z     = x[a] * conj(x[a - 4])
   theta = ((4*step(f)) mod 2^16) >> 8
   w     = z_im*cos_value(theta) - z_re*sin_value(theta)
   level = (w >= 0)

``bit_i = (level_i == level_(i-1))`` for ``i = 0 .. 7``, which is the NRZI decoding, and the offset matches when
``bit_0 .. bit_7`` is 0, 1, 1, 1, 1, 1, 1, 0. The decoding compares levels only, so the search does not depend on
the polarity.

The first try of offset +1 moves some symbol ends early, so that it needs nothing from the beat that holds
``x[e + 4]``, and the second try is the plain one. Each ``a_i`` is paired with ``a_i - 4`` on its own grid:

* A window that ends on an even sample (``e = n0 - 2`` or ``e = n0``) takes ``a_6`` and ``a_7`` one sample early,
  at ``e - 1`` and ``e + 3``. Its count is ``e + 4``, as for the plain try.
* A window that ends on an odd sample takes ``a_-1``, ``a_6`` and ``a_7`` two samples early, at ``e - 30``,
  ``e - 2`` and ``e + 2``, and keeps ``a_0 .. a_5`` on the plain grid. Symbols 0 to 6 of the flag share one level,
  so only the level changes at bits 0 and 7 need the early grid. Its count is ``e + 3``, the middle of the flags'
  last samples from ``e + 1`` to ``e + 5`` that the try matches, and the descriptor's offset field is +1. We call
  such a match early.

A match's count is ``a7``, or ``e + 3`` for an early match.

A window that ends three samples (even ``e``) or two samples (odd ``e``) short of a flag whose last sample is a
beat's second sample matches only at offset +1. The first try decodes that flag from the beat that holds its last
sample, so the decision does not wait a stream beat for ``x[e + 4]``. When the flag ends later, the first try can
fail, and the second then waits for the next beat.

Offset ``o`` needs samples up to ``a_7``, its newest sample. It is evaluated once
``(count - 1 - a_7) mod 2^24 < 2^23``, with the count that the search looks up before its ring reads. A
candidate waits at the first offset, in the order above, whose samples have not yet arrived, and the search
serves the other entries meanwhile. Such an offset is never taken as a match, even though the zeros that the
ring returns for the missing beats may match.

The search holds a four-entry table of candidates and visits the valid entries in turn, starting after the entry
it tested last. A visit picks the entry in its first cycle, looks up the stream's count in the second and tests
it in the fourth. Each entry has a waiting flag, which is clear when the entry is written. The test sets the flag
when the entry's current offset lacks samples, and the visit ends there. Otherwise it clears the flag, and the
search reads the ring and decides. The decision sets the flag again when the first offset from the current one
on that matched or lacks samples lacks them, and the entry then waits at that offset.

A result is accepted in a cycle in which the joint estimator is idle, the table has a free entry, the search is
not in the first cycle of a visit, and every entry of the result's stream in the table has its waiting flag set
and lies beside the result. An entry lies beside the result when ``(e - e_entry + 1) mod 2^8 <= 8``, that is when
the result's window end lies from one sample before to seven samples after the entry's. The flags are taken as
they stand at the start of the cycle, so a result accepted in the cycle of the test that clears a flag still finds
that entry waiting. No result is accepted in the first cycle of a visit, because the joint estimator reads the
last-burst table through the index that the search loads then.

Any other entry of the stream holds the result in the array's output register. An entry whose flag is clear holds
it until the entry leaves the table or its flag is set again. A waiting entry that does not lie beside the result
ends at least eight samples before the result's window end, so all its offsets have arrived, and it holds the
result until its next visit decides it. Either happens by the end of the entry's current or next visit, unless a
low ``desc_ready`` holds the search. A stream whose candidate waits for samples therefore holds up no other
stream. The hand-over compares only the low eight bits of the window ends, because an entry that lies 255 or
more samples back is stale at its next test and cannot send.

A result accepted while an entry of its stream waits joins the table beside it, and each of the two is decided
when its own samples have arrived, in the order of the visits. An entry that sends a burst descriptor supersedes
every other entry of its stream in the table when it writes the last-burst table. Those entries were accepted
beside it while it waited, so their joint answers were formed without its burst, and they cover the same flag
(see below). Every decision that is not dropped therefore sees all descriptors sent before it. An entry that ends
without a descriptor leaves the table unchanged, and the others go on.

A matched candidate holds the search until its descriptors have entered the descriptor FIFO, so a stalled port
stops the search with the other entries unevaluated.

A full table holds off the array. Entries that wait for samples of streams that have stopped still fill the
table, and four of them hold the array and the queue of every stream until one of those streams delivers
again. The search does not evict an entry to avoid this.

For a candidate the search looks up the stream's count, registers it and then subtracts the window end, checks for
staleness and arrival, and reads the 14 beats that hold ``x[e - 44 + 4j]`` (``j = 0 .. 13``), at least two cycles
apart. After them it reads the three beats that hold ``x[e - 5]``, ``x[e - 1]`` and ``x[e + 3]`` for a window that
ends on an even sample, or the five that hold ``x[e - 34]``, ``x[e - 30]``, ``x[e - 6]``, ``x[e - 2]`` and
``x[e + 2]`` for one that ends on an odd sample. It looks up the count again before it decides. Uncontended, with the samples already in the ring,
a single burst's descriptor is pushed as soon as the search has decided after its ring reads, and a pair's in the
cycle after the joint result, 112 cycles after the result was accepted.

The samples of all offsets lie in ``e - 44 .. e + 8``. The search calls a candidate stale when
``(count - (e - 44)) mod 2^24 > 192``, and checks this before and after its ring reads. A descriptor stall can
hold a candidate in front of the flag search long after it left the array, so the array's own check does not
cover these reads.

While it reads, the search takes ``mag(x)`` of the first ten samples, ``x[e - 44 + 4j]`` for ``j = 0 .. 9``, which
have arrived whenever any offset is decided. We call ``sum`` their total, ``half`` the total of the first five,
``lead`` the total of the first two, ``last`` the tenth sample's and ``spread`` the largest minus the smallest of
the ten.

A match is a burst's onset when ``5*half < sum``, that is when the last five samples carry more than four times
the first five, or when the joint answer is single, ``32*lead < sum`` and ``sum > amp``, with ``amp`` the single
amplitude. A burst's ramp and first training
symbol can decode as a flag about 125 samples before the real one, and the samples before such a flag rise from
the noise into the ramp. A ramp that reaches full power within its first symbol leaves only two to four of the
ten samples in the noise, which the lead test finds. The samples before a real flag hold the end of its own
training sequence. The lead test is not applied to a pair, because two bursts of one stream can beat down to a
near-zero envelope at any sample. Its amplitude clause keeps a real first burst whose second burst, some 45 samples
later on the same stream, beats the first two samples down.

The search also tests every match for the data of the stream's last burst, whatever the joint answer. With
``count1`` the last burst's count (``e1 + 4*o1``, or ``e1 + 3`` when ``early1`` is set),
``g = (e - count1) mod 2^24`` the distance from the last burst's flag and ``level1`` the table entry's
``level``, which is the last burst's own ``sum`` from bit 3 up (``sum >> 3``), the match lies in the last burst's
data when the stream's table entry is valid, ``g < 800`` and either::

   32*spread < sum  and  64*level1 <= 9*sum  and  sum <= 9*level1  and  5*amp < 6*sum

or the joint answer is single and::

   8*last < level1  and  lead >= level1

where ``amp`` is the joint ``amp2`` for a pair and the single amplitude otherwise.

The test is needed because the training levels repeat every four symbols, so the coarse lane also passes windows
that lay the training sequence over a burst's own data. The fine correlator's best point for such a window can lie
at a frequency at which the flag search decodes a flag in that data. The joint estimator pairs such a window with
the burst just sent when it ends less than 128 samples after it, and answers single further on. Such a window's
samples carry the last burst alone, so they repeat the envelope that its own ten samples had before its flag,
which hold its training sequence at the same constant GMSK envelope:

* The first form asks for the steady envelope of one signal, with a spread below 1/32 of the sum, at the last
  burst's level within about -11% and +12%, and for an amplitude below 1.2 times the sum. A second burst that
  overlaps the last burst's data adds its own signal, and the envelope of the two beats. A second burst after the
  end of that data has its own level, which differs from the last burst's unless the two are within about 1 dB.
  A real burst alone on its best grid point gives ``amp`` of about 1.5 times ``sum``, while such a window's
  ``amp`` is only the share of the data that resembles the pattern.
* The second form finds a flag decoded in the last symbols of the data, where the samples open at the last
  burst's level and end in the noise. The samples before a real flag hold its own training sequence up to eight
  samples before the window end. It is not applied to a pair, because two bursts of one stream can beat down to a
  near-zero envelope at any sample, and within 128 samples of its flag a burst's data has not ended.

The reach of 800 samples covers a burst of one slot, which ends less than 800 samples after its start flag
(at most 196 symbols of data, frame check sequence, end flag and stuffing). A burst of the next slot has its
flag more than 900 samples on.

We measured both tests on the reference model with ``python3 -m model.montecarlo --phantoms 20000 --seed 7``
(run record 50 gives the commit). The data test's bounds were chosen on the decisions of the same seed, and
``--seed 11`` was not used to choose them:

* Of 20,000 strong single bursts, 19,680 are found with the linear ramp and 19,681 with the fast one. None gives
  a descriptor before its flag or alone in its own data, and one gives a phantom pair with either ramp: a burst
  decided at a grid point 250 Hz off, whose data 42 samples on the joint estimator pairs with it at an ``amp2``
  of 1.24 times the sum. Three extra descriptors come from noise triggers before the burst or from bursts whose
  only descriptor lies in their own data, which the data test does not reach because no burst of theirs is in
  the table. With ``--seed 11``, 19,662 are found, none gives a descriptor before its flag or in its data, and
  two give one elsewhere.
* Weak single bursts are found 469, 1,199 and 1,936 times in 2,000 at Es/N0 8, 10 and 14 dB with the linear
  ramp (470, 1,200 and 1,936 with the fast one).
* In 2,000 pairs whose second burst lies 40 to 300 samples on and -10 to +10 dB against a first burst of 60
  data symbols, the second is found 1, 2, 38, 298 and 380 times in the bins of -10 to -6, -6 to -2, -2 to +2,
  +2 to +6 and +6 to +10 dB (about 400 pairs each), and 0, 0, 12, 280 and 361 times with a first burst of 100
  data symbols. Other burst descriptors come 38 and 46 times, among them phantoms in the first burst's data
  whose samples already carry the second burst and beat. A copy of the model that logged each data test (not
  kept) found 942 second bursts reaching the test with a match within two samples of their flag in these runs
  and the next, before the odd window's early try was added, and one of them dropped as the first burst's
  data: a second burst 0.2 dB weaker than the first, right after the end of the first burst's data, whose
  amplitude is 1.16 times the sum.
* Of 2,000 second bursts 0 to 6 dB stronger and 40 to 95 samples on, 991 are found.

The onset test is decided with the match. The spread, level, end and distance tests are registered in the cycle
after the decision, and the amplitude and pair clauses are decided with the joint answer, so neither test adds a
cycle.

Each candidate that reaches the flag search ends in exactly one of these outcomes, in this order of precedence:

#. Stale: drop with ``stale_event``.
#. Superseded: drop with ``duplicate_event``. A candidate is superseded when another entry of its stream sends a
   burst descriptor while the candidate is in the table. The search drops it at its next test, even if its
   samples have arrived by then. No entry is superseded during its own visit, so the decision needs no such
   test.
#. No match at any offset, or a match at a burst's onset: drop with ``flag_drop_event``.
#. Match, and the joint result is duplicate (``|rho|^2`` above the pair bound), or the test above finds the match
   in the last burst's own data: drop with ``duplicate_event``.
#. Match, and the stream's table entry is valid with ``|count - count1| <= 8``, the difference taken modulo
   2^24 as a 24-bit signed value: drop with ``duplicate_event``.
#. Otherwise a burst descriptor is sent with the match's count and ``descriptor_event``. For a pair the pair
   flag is set and the amplitude is the joint ``amp2``, and an update descriptor for the first burst follows it.
   The stream's table entry is then replaced with this burst (``e``, ``o``, ``f``, ``pol``, ``tp``, ``c``,
   ``quality``, the level and whether the match was early) and marked valid.

Two entries of one stream meet in the table when a burst passes the coarse thresholds in two beats close
together, typically in the beat before the one that holds the flag's last sample and in that beat. The older
window then ends short of the flag, only offsets +1 or +2 can match it, and it waits for the stream's next beat.
The hand-over admits the newer result only when its window end lies from one sample before to seven samples after
the older one's, so the offsets of both reach the same flag. Either of them can be the one that decodes it,
because their estimates (``h``, ``f``, ``pol`` and ``e``) differ, so neither is dropped before the other has sent a
burst. Whichever sends first gives the descriptor, and the other would only repeat it with a joint answer formed
without it. A result of a later burst of the stream is held until the waiting entry is decided. This matters when
a descriptor stall holds the search, because the waiting flag depends on the visits and not on the count, and
the entry can keep its flag long after its samples have arrived. The later result is then accepted after the
entry has written the last-burst table, and its joint answer can pair it with that burst.

A core reset clears the table.

The last-burst table is held in flops, one 98-bit word a stream behind a clock gate of its own, and the joint
estimator and the search share one 32-way read select. Every stored bit is read by at least one of the three
users listed below. The search reads the entry once per visit and keeps ``count1`` rather than ``e1``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - read by
   * - ``e1``
     - 24
     - joint estimator (pair test and ``D``), duplicate test and update descriptor (as ``count1``)
   * - ``o1``
     - 3
     - duplicate test, update descriptor
   * - ``f1``
     - 9
     - joint estimator, update descriptor
   * - ``pol1``
     - 1
     - joint estimator, update descriptor
   * - ``tp1``
     - 2
     - update descriptor
   * - ``c1``
     - 2 x 22
     - joint estimator
   * - ``quality1``
     - 6
     - update descriptor
   * - ``level1``
     - 8
     - data test
   * - ``early1``
     - 1
     - duplicate test, data test and update descriptor (as ``count1``)

Descriptor
==========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63
     - kind (0 burst, 1 pair update)
   * - 62:58
     - stream
   * - 57:34
     - sample count of the flag's last sample, the match's count (for an update the first burst's ``count1``)
   * - 33:25
     - fine frequency, signed, 25 Hz units, of the stronger NRZI reading; ``(f, pol)`` and
       ``(f -/+ 192, not pol)`` describe the same burst
   * - 24:23
     - timing phase
   * - 22:11
     - amplitude (single, or joint for a pair)
   * - 10:8
     - flag offset ``o``, signed
   * - 7
     - pair flag
   * - 6
     - polarity (1 = inverted levels)
   * - 5:0
     - quality

The flag's last sample is the first sample at or after the end of the flag's last symbol. The sample count is
specified to lie within two samples of it. The RTL must equal the model bit for bit, and the test cases hold the
model's counts to that tolerance against the true flag ends.

An update descriptor repeats the stored fields of the first burst as the joint estimator read them, with
``amp1`` as amplitude and the pair flag set. The first burst of a pair has always left earlier with its single
estimate, because the second candidate of a pair can only exist at least a symbol (8,333 cycles) after it.

``descriptor_out`` is a four-entry FIFO in front of the output register. The register is loaded when
``(!desc_valid | desc_ready)`` and the FIFO is not empty, and ``desc_valid`` drops after a transfer that leaves the
FIFO empty. ``desc_ready`` drives that load enable directly, because a registered copy would send a descriptor
twice after a stall.

Registers
=========

The register file runs on ``clk_core`` behind the ``clk_cfg`` bridge. The register map, the field reset values and
the counter rules are given in the interface specification. The units take ``detect_enable``, ``threshold_total`` and
``threshold_flag`` (coarse lane) and ``pair_bound`` (joint estimator) straight from the register outputs.

When the block is idle, as the interface specification defines it under ``STATUS``, and no counter has
saturated or been cleared since the core reset, the counters obey one identity that a test can check::

   CANDIDATES - QUEUE_DROPS = STALE_DROPS + FLAG_DROPS + DUPLICATE_DROPS + DESCRIPTORS

Latency budget
==============

A burst's descriptor must leave at most 700 cycles after the intake beat that holds the flag's last sample,
uncontended, at 8 cells (``5,600 / cells`` at other sizes). The plan's budget at 8 cells and the figures the
testbench measures on the RTL are:

.. list-table::
   :header-rows: 1
   :widths: 40 12 28 20

   * - stage
     - budget
     - measured
     - run
   * - intake and coarse lane
     - 32
     -
     -
   * - candidate queue
     - 4
     -
     -
   * - array
     - 576
     - 560, worst candidate
     - ``test=workload``
   * - joint estimator, beside the flag search
     - 112
     -
     -
   * - descriptor output
     - 8
     -
     -
   * - total
     - 732
     - 693, worst descriptor
     - ``test=latency``

The testbench measures the total (``FIGURE desc_latency``) in the latency run, from the transfer of the beat that
holds a burst's last flag sample, which it takes from the burst's true timing, to the first cycle of
``desc_valid``. In that run all 32 streams send round robin, one beat every 130 cycles around the flags, and no
two measured bursts are in flight together. The run holds flags whose last sample is the second sample of a
beat, the second burst of an overlapping pair, and bursts whose symbol timing lags the sample grid. A descriptor
that leaves before that beat meets the budget. The run then sends a stream whose candidate waits for samples
that never come, and a clean burst on another stream must still leave within 700 cycles of its beat. Last, it
sends a burst whose only candidate matches at offset +1 alone, and that descriptor must also leave within 700
cycles of the beat that holds the flag's last sample. ``FIGURE desc_latency`` is the worst of all three parts.
The array's worst candidate (``FIGURE array_cycles``) is measured in the workload run. At 12 cells the total
would have to fall to 467 and the array to 384.

The joint estimator is time-shared (two complex lanes for 64 cycles and one divider for both quotients), so a
pair's answer comes 111 cycles after the accept and the flag search pushes the second burst in the cycle after
it. The stage budgets above add up to more than 700, but the array's budget of 576 is a bound that the array
does not use in full: a descriptor whose candidate is pushed with the beat that holds the flag's last sample
leaves after at most 693 cycles, with the ring's read latency of 10 (the read chain) included. The margin is 7
cycles. A window that ends two or three samples short of a flag whose last sample is a beat's second sample is
decided from that beat by the first try of offset +1 (see Flag search). In the reference model, single bursts
at the channelizer's per-stream rate (60 to 100 LSB, within +/-3.8 kHz, noise sigma 3) left no descriptor late,
neither of 4,000 with the flag's last sample on a beat's second sample nor of 4,000 at random timing.

The intake has a budget as well. With beats offered back to back, the workload run takes a beat every 16 cycles
on average (``FIGURE beat_cycles``), against the 130 cycles a beat at which the channelizer delivers them.

Timing budget
=============

At the slow corner (ss, 1.60 V, 100 C) a ``clk_core`` cycle of 12.5 ns, less 0.375 ns of setup uncertainty and
5% derate, leaves about 11.5 ns for a register-to-register path. A full adder or a mux4 costs about 1.2 ns there,
so the array multipliers, the coarse lane's rotation and the joint estimator's products are pipelined to about
8 ns of logic a stage, which leaves room for clock skew and wiring in the crowded channels.

The 24-bit accumulate in each cell is the one loop that must close in a cycle. A ripple-carry adder would take
about 29 ns at 1.2 ns a bit, so synthesis must build a faster adder there, and the loop holds only that adder and
its register, with the product registered before it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - derivation
     - left inside the block
   * - register to register
     - (12.5 - 0.375) / 1.05
     - about 11.5 ns
   * - intake pin to first flop
     - 12.5 - 8.1 - 0.375
     - about 4.0 ns
   * - ``desc_ready`` to output register load
     - 12.5 - 5.0 - 0.375
     - about 7.1 ns
   * - register port pin to flop
     - 40 - 18 - 0.375
     - about 21.6 ns
   * - SRAM read data to capture flop
     - 12.5 - (6.25 + 0.55) - 0.375
     - about 5.3 ns

The 4 ns at the intake is why every intake input goes straight into a register at the west edge and
``in_ready`` comes straight from a register. The SRAMs give read data after the falling edge, about 0.5 ns after
it, taken as 0.55 ns with the 10% derate of sign-off. Every SRAM output therefore goes straight into a flop next to
its pins, and every SRAM input comes from a flop in the same channel. The register bridge is slow but crosses
clocks, so each crossing has a bounded ``set_max_delay`` with a written reason in the constraints.

The SRAMs have typical Liberty only, so every figure on a path through a macro is an estimate.

Floorplan and clocking
======================

The outline is a rectangle of aspect 1.6:1 at a starting utilization of 44%. Its size follows from the trial
synthesis. The free core area (core minus macro footprints) is the synthesized cell area divided by 0.44, and
the macros add 2.467 mm2::

   core area = cell area / 0.44 + 2.467 mm2
   width     = sqrt(1.6 * core area)
   height    = width / 1.6

The plan's estimate of 38,000 cells at 9.5 um2 gives a core of about 2,294 x 1,434 um with the macros filling 75%
of it. The figure taken from the trial synthesis is fixed as the goal on ``die_area_um2`` at RTL freeze.

A 512x32 macro is 683.1 x 416.5 um and the 256x32 macro is 479.8 x 397.5 um. Port 0 of each has its pins on
the bottom edge and the lower part of the left edge, and port 1 (tied off) on the top and right edges. The
macros form a 3 x 3 grid, unrotated, with the port-0 edges facing the channels that use them:

.. list-table::
   :header-rows: 1
   :widths: 35 35 15 15

   * - row
     - macros, west to east
     - orientation
     - port 0 faces
   * - north, flush with the north edge
     - ``coarse0``, ``coarse1``, ``queue``
     - R0
     - channel B
   * - middle
     - ``ring3``, ``ring4``, ``ring5``
     - R0
     - channel A
   * - south, flush with the south edge
     - ``ring0``, ``ring1``, ``ring2``
     - MX
     - channel A

.. list-table:: Regions of run 35 (cell area of the cells each fence holds after the buffering before placement,
   and the placer's utilization, which pads every cell by one site)
   :header-rows: 1
   :widths: 20 26 22 16 16

   * - region
     - size
     - units
     - cells, density
     - placer's view
   * - channel B (fence ``coarse``)
     - 1,863 x 77.7 um
     - coarse lane, queue logic
     - 69,839 um2, 48%
     - 66%
   * - east column, above the register file (fence ``ring``)
     - 343.9 x 323.7 um (trial 54)
     - sample ring's counts, access stage, grants
     - 61,340 um2, 55% (trial 54)
     -
   * - channel A and the pin strips
     - 2,162 x 233.9 um
     - fine correlator, SRAM wrappers, read chain (free)
     - see below
     - 81% with the column's south part
   * - east column, south end (fence ``regs``)
     - 395 x 76.2 um
     - register file, bridge, reset synchronizers
     - 16,702 um2, 55%
     - 68%
   * - east column above the fine correlator (fence ``joint``)
     - 343.9 x 517 um
     - joint estimator
     - 101,133 um2, 57%
     - 82%
   * - pocket, channel B's east end and the column beside them (fence ``flag``)
     - 597 x 494 um
     - flag search, descriptor output
     - 182,236 um2, 62%
     - 69%
   * - west strip (fence ``intake``)
     - 40 x 704 um, over the passage
     - intake
     - 3,555 um2, 13%
     - 13%
   * - gaps between macro columns
     - 25.3 um and more
     - routing and power only
     -
     -

The plan's limit of 60% padded density cannot be held in the east column, the pocket and channel A at 44%
starting utilization (run 35): the buffering before placement adds about 6,100 buffers (70,000 um2), the flag
search is 9,076 cells against the revision's 6,500, and channel B and the passage, which the plan keeps for
their own units and nets, run far below it.

.. list-table:: Net groups between regions (synthesized netlist, nets of up to 64 pins)
   :header-rows: 1
   :widths: 34 10 56

   * - between
     - nets
     - carried by
   * - flag search and joint estimator
     - 200
     - the east column, where the two fences meet
   * - fine correlator and flag search, joint estimator
     - 92, 88
     - the east column
   * - ring and its readers (fine correlator, flag search)
     - 88, 88
     - channel A's east end and the east column
   * - ring's block and each ring macro wrapper
     - 75 each
     - channel A along its length (one address and data bus, and the read chain)
   * - coarse lane and queue logic
     - 65
     - channel B
   * - coarse lane and ring
     - 45
     - channel B's east end and the east column
   * - fine correlator and queue logic
     - 43
     - channel B's east end and the east column
   * - intake and ring
     - 37
     - channel A from its west mouth
   * - coarse lane and intake
     - 24
     - the west passage
   * - coarse lane and register file
     - 24
     - channel B and the east column
   * - descriptor output and pins, register bridge and pins
     - 66, 76
     - the east edge beside the joint fence's upper half, the south edge under the register fence

The floorplan script (``flow/floorplan_plan.tcl``) derives the regions from the synthesized netlist, and the
plan it works out is kept on the block so that pins, macros, fences and checks agree. At the frozen size
(632,417 um2 of cells) the core is 2,499.64 x 1,564.00 um and the die 2,510.68 x 1,575.04 um (3.954 mm2).
Synthesis with flip-flops kept out of inferred ROMs gives 634,051 um2, so the core is 2,501.02 x 1,564.00 um and
the die 2,512.06 x 1,575.04 um (3.957 mm2, run 48); the macro positions and rows are unchanged.

* West passage. The middle row is set back from the west core edge by a passage for the nets between channel
  B's units and the intake and the ring, counted from the netlist (47 nets). It is sized for half of the vertical tracks that met2
  and the three unreserved met4 tracks in four leave at the global router's adjustments, and at least two
  column gaps wide: 50.6 um.
* Channel B. Its height is the larger of the coarse lane's and queue's padded area at 60% and the nets that
  run along it (133, to the east column and between the coarse lane and the queue) at half of the met1 and
  met3 tracks: 77.7 um, where the cells alone would need 48 um.
* Channel A takes the rest of the height between the macro rows (about 234 um).
* The middle row sits on the global router's grid, whose gcells are 15 met2 pitches (6.9 um) from the die's
  origin, with its south edge 2.2 um above a grid line (and so its north edge 4.74 um above one). A gcell
  that a macro reaches into keeps none of its vertical tracks over the macro, and the pins on the macro's
  north edge then have only the one track that the router adds for each pin. At 1.48 um into a gcell the
  middle row's north edge overflowed by 278 at the first global route (run 60), and at this offset by none
  (trial 80). The row moves down by less than a gcell from the channel plan, which channel B takes up.
* The rows are cut 3.1 um above and below each macro, up to the grid line over the south row's pin edge, so
  that no cell stands in the part of that gcell that the macro leaves free. Cells there had no way up, and
  the 114 of overflow along the south row's pin edge (run 60) fell to 49 (trial 83).
* Macro x positions. Each macro sits at the lowest place, within one reserved-track period (3.68 um) of its
  nominal one, at which the fewest of its port-0 pins overlap a reserved met4 track. The SRAM pins are not on a
  regular pitch, so no position clears all of them: 6 of the 72 bottom-edge pins of a 512x32 macro and 7 of 74
  of the 256x32 overlap at the best place.

Each unit is held to its region by a fence during global placement. The placer holds a fence to the bounding
box of its boxes and does not see the macros inside it (trial 35: a fence of six strips of 66,889 um2 was
given 633,082 um2 and its cells were placed over the SRAMs), so every fence is one rectangle clear of the SRAMs.
The fences are sized from the padded area of the cells each holds, for 60%, and are removed before
legalization.

Nets of more than 128 loads (the scan enable, the core reset, the flag search's table select and about 20
others) get buffer trees built from the global placement. Each level splits its loads along the wider side,
where the groups fall evenly, into groups of at most 24 and places a buffer at each group's centre, so that every subnet stays
local. repair_design buffers the other nets after placement, where it sees their locations. A tree built
before placement splits its loads at random, and each of its subnets then spans the whole unit: in run 35
such trees and the gain buffering of some 11,300 smaller nets carried half of the wire, and the global route
overflowed by 67,027; with the trees built from the placement it overflowed by 11,922 (trial 41).

A group with loads both south and north of the middle row's SRAMs is split at the row first, whatever its size, so
that no tree buffer drives loads across an SRAM (loads in the west passage and the east column do not count).
Only the net from the root to the top level of buffers spans the row. The scan chains are ordered after global placement as well (Scan and test), and the distance between two
flops on either side of the middle row is taken round through the nearest opening (the west passage, a gap or
the east column), so a chain does not step across an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fence
     - rectangle
     - units
   * - intake
     - west 40 um of the core from channel A to channel B, over the passage
     - ``u_intake``
   * - coarse
     - channel B from the intake to the queue's west edge
     - ``u_coarse``
   * - queue
     - channel B under the queue, up to the queue's lower edge
     - ``u_queue``
   * - ring
     - south of the east column above the register fence, as tall as its area needs at 60%
     - ``u_ring`` (counts, access stage, grants, held test)
   * - table
     - the pocket and the column from the north edge down, as tall as the table's area needs at 60%
     - the flag search's last-burst table (word flops, their clock gates, the read select)
   * - flag
     - the pocket, channel B's east end and the column, from the middle row's top to the table fence
     - ``u_flag``, apart from the last-burst table
   * - joint
     - the column below the flag fence, down to where it and the fine correlator have one density
     - ``u_joint``, ``u_desc``, the flag search's read data select, the fine correlator's result and candidate
       registers
   * - regs
     - south end of the column, by the register-port pins
     - ``u_regs``, ``u_bridge``, the reset synchronizers

The queue is 19 um shorter than the 512x32 macros, and a strip of free rows lies under it above channel B. With
the queue in the coarse fence, the placer filled that strip with 198 of the fine correlator's cells (prefetch
registers and their selects), whose nets then crossed ring4 and ring5 (667 of run 56's 1,365 global-route
overflow lay over those two macros). The queue's own fence takes channel B under the queue and the strip, so
the fine correlator stays south of the middle row. A soft placement blockage over the strip does not serve,
because the global placer counts every blockage as fixed area inside every fence (in trial 76 the ring's fence
then held 103%, GPL-0301).

The flag search's last-burst table has a fence of its own, so that it spreads evenly over the north of the flag
search's area. In the flag fence, mixed with the rest of the search, it packed the fence's north-east corner (x
2,250 to 2,510 um, y 1,300 to 1,572 um), and at commit ``0601200`` the first global route overflowed by 3,033,
with 1,974 of the congestion report's 2,684 in that corner on the table's word nets, its gated clocks and the
select's buffer trees. Its fence is sized from its padded area at 60% (3,860 cells, 601 x 296 um), and the rest of
the search keeps the south part (601 x 198 um) along the joint fence, with which it shares most of its nets. In
the placer's view the table fence holds 56% and the rest 70%. After detailed placement the corner's 50 um bins
hold 41 to 61% of raw cell area, against 58 to 67% before. The first global route overflowed by 957, 50 of it in
the flag search's area (along the middle row's top edge, 55 there before) and none in the corner. After the tree, setup at
the slow corner (placement parasitics) was -0.05 ns on two paths in the joint estimator and the fine correlator,
against 0.00 ns before (trial at commit ``430e60e``).

A bus between the channels has its narrow end in the joint fence, in the east column where such nets pass the
middle row. The flag search's read data select (it reads the ring's 32-bit read data), the fine correlator's result
registers (they feed the flag search's four entries) and its candidate registers (they read the queue) therefore
join that fence. In the flag and queue fences or free, the placer put them straight above or below the cells at
the bus's other end, over ring5, because it does not see the macros (run 57). The flag search's entry registers
stay in the flag fence, because their four outputs are the wide end of their bus.

The fine correlator and the SRAM wrappers are left free. The fences leave them all of channel A, the strips
along the ring macros' port-0 edges and the column between the ring's block and the joint estimator, so the
array stays on the south side of the middle row in one piece. The ring's block sits in the south of the east
column, where channel A's east mouth, the column up to the flag search and channel B's east end meet. At the
east end of channel A (runs 35 to 37) it lay between the fine correlator's part in channel A and its part in
the column, about 480 of the array's nets ran through it, and channel A overflowed there (5,066 in run 37's
global route, 1,433 of it along channel A's east end). At the west end of channel A (run 38) channel A routed,
but the ring's readers in the north were across the die: the overflow was 2,275, most of it on nets across
the middle row, and the flag search's read beat missed setup by 4.88 ns. In the column the overflow was 965,
with setup met after the tree (trial 54). The read select chain and the wrappers' registers sit at their
macros' pins.

The joint estimator and the fine correlator share the column between the ring's block and the flag fence, the
joint estimator above. Both are arithmetic of the same kind, so the split between them gives both one density
(58% padded, at most the plan's 60%). Sized on its own at 60%, the joint estimator's fence
held 57% of its area in cells against the fine correlator's 50%, and 969 of trial 54's 2,886 detailed-route
violations lay in it, on the joint estimator's own nets (three quarters of the wire there). With the shared
density its fence holds 52%, and the global route's overflow fell from 965 to 694 (trial 56).

The nets between channel A and the rows north of the middle row can cross it only through the west passage,
the two gaps between the middle SRAMs and the east column, because the SRAMs block met1 to met3 and leave no
met4 track free. The macro abstract already obstructs met1, met2 and met4 over the whole macro (met4 apart from
the supply rings at its west and east edges), so a routing obstruction of the flow's own over an SRAM would add
nothing. A net over an SRAM is overflow that the global router accepts, and it is cured in placement. About 220 nets crossed after placement (the ring and its readers, the array and the queue and
flag search, and the wire buffers that repair places over the SRAMs). With the narrow ends of the buses in the
joint fence (above), 18 nets of the legalized placement cross the row away from an opening, 10 of them at ring5,
against 121 and 103 without. The global router does not detour a net
that far: it routes it over the SRAM and reports 40 to 60 cells of overflow for it, which was most of what was
left of the overflow with the ring's block at the west end. A step that buffers each crossing net in the
crossing that adds the least wire (``flow/gap_buffers.tcl``, ``GAP_BUFFERS = 1``) takes them off the SRAMs, but
the detours then cost the flag search's read beat 1.9 ns at the slow corner after the tree (trial 52), so it
is off.

``clk_core`` enters in the middle of the south edge, in the gap between ``ring1`` and ``ring2``, so that its trunks
up the gap and along channels A and B are short. The register port, resets and test pins sit on the south edge
under the east column. Clock wiring above the leaf nets runs on met3 and met4. The port budgets count from the
mean clock arrival at the port registers, so insertion delay cancels and what binds is the skew among port
registers, which sign-off checks.

The tree builder places its buffers without regard to the macro rows, so a few of its nets (nine on run 48's
placement) run from channel A to registers north of the middle row. Routed, such a net goes round an SRAM
through a gap or the east column, up to 2.5 times its bounding box, while the estimate that the port-register
balancing reads takes the straight way (run 46: 2,129 um of wire for a bounding box of 856 um, 0.74 ns of slew
at ss). Each of them therefore gets a ``clkbuf_16`` at the far mouth of the crossing that adds the least wire,
driving the loads beyond the row (``flow/clock_crossings.tcl``), before the port registers are balanced. The
east column's crossing stands 40 um east of ``ring5``, outside the keep-out at its north-east corner.

The port registers are then balanced against the mean arrival of all registers of their clock
(``flow/port_clock.tcl``). A late register moves up its own branch, and an early one gets a chain of delay
buffers. Where a late register's branch ends at a clock gate whose own input arrives late, the gate's clock pin
moves up the gate's branch instead, with all the registers behind it. A gate is moved only where the register's
own branch would leave it over half the skew limit, because an array row's gate carries a whole row.

The SRAM clock pins are part of the register tree. The tree builder would give the macros a tree of their own
and balance it only coarsely against the registers, so the flow takes the macro clock pins off the net while
the tree is built and then joins each to the leaf net of its own wrapper's input registers. A macro and the
registers that drive its address and data then see the same arrival.

Clock gates sit at unit level on units that are often idle: the coarse lane, each array row and the array
control, the joint estimator, the flag search and the register file. Their test enable is ``scan_en``.

Layers, power and the yield rules
=================================

Signals and the block's own supply use met1 to met4, and met5 belongs to the chip grid. The block grid is met1
follow-pin rails and met4 straps, and the met4 straps are also the block's power pins. The chip's met5 straps
cross above and drop vias onto them. Each SRAM's power ring is joined by met4 straps that reach over its port-0
edge onto the ring's met3 segments, between the signal pins.

The plan assumed a chip met5 pair every 100 um without fixing a position. Channel B is less than 100 um tall (76 um
in the plan) and the macros interrupt its met4 straps above and below, so a chip grid that meets the pitch can
still miss it. We therefore state absolute met5 positions relative to the block origin, with at least one VDD and
one VSS strap crossing each channel, and give exactly those crossings to sign-off as feed points. The integration
notes state them.

Static IR drop must stay within 3% on each rail, with every SRAM taken at 5 mW. The block is one flat level,
so the 3% is not split further inside it.

The product's three yield rules are added by script to a run-time copy of the platform and only tighten it,
so the kit's DRC and LVS decks stand:

* Reserved tracks. Every fourth met4 track outside the macro footprints is blocked by a routing obstruction and
  kept clear of signal, clock and power metal. The chip's sample buses cross the block there. A track that runs
  into a macro ends at the macro's edge, except where one of the macro's met4 pins on that edge stands within
  the layer's spacing (0.3 um) of the track: a wire on the track would break spacing with that pin, or short to
  it, so the track ends one pin clearance of 2 um before that edge. The block reaches such a pin in the
  clearance with a via to met3 beside the track: the router's stub from the pin to that via ends up to 0.9 um
  beyond the edge and keeps 0.3 um from the track's end, with a met3 pitch to spare. With 1 um, run 47 left 51
  router faults where such stubs came within spacing of the track's end. The SRAM pins lie on a 0.68 um grid and the tracks on a 3.68 um period, so no macro position
  clears them all: on run 44's floorplan 273 track ends stand beside such pins. Run 46, whose obstructions ran
  up to the macro edges, left 222 router faults at them.
* Clock trunks. Clock nets that drive only clock buffers, inverters or gates are trunks and are routed on met3
  and met4, apart from the via stacks at their pins. Leaf nets (those reaching a register or SRAM clock pin) may
  use any signal layer.
* Cell padding. Every scan flop, every clock gate and every cell with five or more signal pins gets one site of
  placement padding on each side, in every placement and legalization step, ECOs included. A padded site may
  hold fill, decap or a tap, never a cell with signal pins.

A project script reads the routed database and reports the violation count of each rule, which must be zero,
and the occupancy of the reserved met4 tracks.

Scan and test
=============

The block has full scan with clock gating. All flops except the first stages of the synchronizers (``meta_q`` in
``sync_2ff`` and ``reset_sync``) are scanned, including the SRAM wrappers' input and output registers. The flow
stitches nine chains, eight on ``clk_core`` and one on ``clk_cfg``, so no chain changes clock. ``scan_in`` is
unread and ``scan_out`` tied low in the RTL.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz. ``scan_en`` opens every clock
gate through its test enable, and ``test_mode`` hands the raw resets to the flops.

Verification
============

The reference model of the whole data path comes before the RTL. ``scripts/gen_cases.py`` writes the test cases
into ``tests/cases/`` from it. For a case ``NAME``:

* ``NAME.beats.hex`` has one beat a line, 12 hex digits: [47:40] idle cycles before the beat is offered
  (0 .. 255), [39:37] zero, [36:32] stream, [31:0] ``in_data``.
* ``NAME.desc.hex`` has the expected descriptors, 16 hex digits a line, in the model's order.
* ``NAME.meta.hex`` has 8-digit words: the number of beats, of expected descriptors, of burst descriptors and of
  pair updates, the index of the beat that holds the flag's last sample of the first burst, a reserved zero, and
  the ``THRESHOLD`` and ``PAIR_BOUND`` values used.

The testbench is written from this specification and the interface specification. It matches descriptors without regard
to order (key: kind, stream and sample count), and every field must be equal. Its runs, each ending in
``BENCH PASS`` or a failure, are:

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - run
     - case
     - what it checks
   * - ``test=workload``
     - workload
     - all 32 streams, beats offered back to back, every expected descriptor, ``FIGURE beat_cycles``,
       ``FIGURE array_cycles``, ``FIGURE array_cells``
   * - ``test=latency``
     - latency, held, late_offset, late_offset_even, then late_offset_odd
     - all 32 streams at the channelizer's rate around the flags, with no two measured bursts in flight together,
       and ``FIGURE desc_latency`` (the worst, including flags that end on a beat's second sample, symbol timing
       that lags the sample grid by half a sample, the second burst of a pair 10 symbols apart and of the most
       overlapped pair at the widest frequency difference, -4 and +4 kHz with flag ends 15 samples apart, the
       nearest that the model resolves into both bursts); then a stream whose candidate waits at zero thresholds
       for samples that never come, after which ``THRESHOLD`` is written back and another stream's burst must
       leave within 700 cycles, with ``ARRAY_CYCLES`` within 576; then a burst whose flag ends on the second
       sample of beat 164 and whose only candidate, pushed with that beat, matches at offset +1 alone, which must
       also leave within 700 cycles of that beat; then a burst with the same flag end decided by the candidate of
       beat 163, whose window ends at its ``n0`` and matches at offset +1 alone, under the same limit; last, a
       burst with the same flag end decided by a window that ends on sample 327, two samples short, and matches
       at offset +1 alone, under the same limit
   * - ``test=doppler``
     - doppler
     - both polarities across +/-4 kHz, including +1.4 and +2.6 kHz at Es/N0 10 dB
   * - ``test=strong``
     - strong, long_bursts, strong_phantom, then phantom_reach, phantom_onset and phantom_data
     - single bursts 2 to 10 times the threshold, exactly one descriptor each at the right sample count; then eight
       single bursts with 60 symbols of bit-stuffed data, exactly one descriptor each and no update; then one
       stream alone at 200 cycles a beat with a burst of 80 LSB whose data decodes as a flag 58 samples after the
       real one, which must give one burst descriptor, without the pair flag, and no update; then three such
       bursts whose ramp reaches full power within its first symbol, one whose data decodes as a flag about 115
       samples after the real one (inside the pair span), one whose ramp decodes as a flag about 125 samples before
       it, and one whose data decodes as a flag about 200 samples after it (beyond the pair span), with the same
       checks
   * - ``test=pairs``
     - pairs, duplicates, duplicate_timing, duplicate_answer, stronger_second, then stronger_near
     - overlapping pairs about 10 symbols apart and their update descriptors, then the duplicates case twice (a
       pair 12 symbols apart that a pair bound of 128 drops on the joint estimate alone), once with
       ``desc_ready`` high and once blocked, so that the duplicate is decided after a later joint estimate; then
       the duplicate_timing case, 32 duplicate pairs whose flag search is held by another stream's reads for
       one cycle longer in each episode (on the present RTL every match falls 24 to 30 cycles before the joint
       answer); then the duplicate_answer case, 28 such episodes whose match moves in two-cycle steps from 16
       cycles before to 12 after the joint answer, two of them in its cycle, each sending only the first burst;
       then a pair 117 samples apart whose second burst is 1.8 times as strong as the first, while the first runs on
       with 100 data symbols, which must give the second burst's descriptor with the pair flag and the first
       burst's update; last, the same check on a pair 90 samples apart whose second burst is 1.24 times as strong
       and is read at a grid point some 220 Hz off, so that its joint amplitude is about a quarter of the first
       burst's
   * - ``test=wrong_flag``
     - wrong_flag, then noise_wait
     - bursts with a wrong flag and noise-only streams give no descriptor; then one stream of noise (sigma 40 LSB)
       at zero thresholds, whose candidates wait in the flag search for the samples of offsets +1 and +2 and must
       be decided on them, which gives no descriptor
   * - ``test=corners``
     - corners, then superseded_wait
     - 80 overlapping pairs 8 to 31 symbols apart on all streams, bursts with timing phase 01 on streams 16 to
       31, and symbol timing that lags the sample grid by a quarter to three quarters of a sample; then pairs
       whose joint estimate lies next to a rounding step of ``rho_re``, or changes when the NCO phase of ``ref2``
       is two higher (odd ``D``, ``step(f2)`` with bit 1 set), a pair whose first burst has one extra symbol
       before its flag and is matched at offset -1 beyond sample 4,096, two candidates of streams 20 and 21
       waiting in the flag search while a third stream's burst completes, bursts with two extra symbols before
       the flag (found at offsets +2 and -2), and a pair whose update amplitude divides through a partial
       remainder equal to the divisor above bit 5 and below it there. Every burst with a right flag must give
       exactly one burst descriptor. Then a single burst at the channelizer's rate whose flag ends on the second
       sample of beat 214, which only the candidate of beat 213 decodes, at offset +1, while the result of beat
       214 matches at no offset, and the burst must give exactly one burst descriptor.
   * - ``test=stalls``
     - strong
     - random and long ``desc_ready`` stalls, every descriptor exactly once and stable while valid waits
   * - ``test=core_reset``
     - workload, then strong
     - core reset alone in mid-traffic with a register access in the first cycle after it, then exactly the
       strong case's descriptors
   * - ``test=cfg_reset``
     - doppler
     - cfg reset alone in mid-traffic with an access in the first cycle after it, descriptors unaffected, and
       that access acknowledged on the ninth rising ``clk_cfg`` edge after the release; reads cut by a cfg reset 0
       to 32 core cycles into their handshake, each followed in the first cycle by a read or a write that must
       return its own register or land, with exactly one acknowledge
   * - ``test=drops``
     - overflow, backlog, held_pair, then stalled_pair
     - ``desc_ready`` low for long, queue overflow and stale drops counted as predicted, no descriptor from
       overwritten samples; after a core reset, twelve bursts with the port blocked, so that a finished
       result waits in the array while the next candidate is computed, each descriptor as predicted; then a pair
       whose second result waits in the array while its first burst, in the fourth entry of a full table, is
       undecided behind the blocked port, which must give the pair flag and the update; then a pair 76 samples
       apart whose first burst waits for offset +1 when a sixth burst holds the flag search behind the blocked
       port, so that its second burst's result is ready while the first one's entry still waits with its samples
       arrived, which must also give the pair flag and the update
   * - ``test=registers``
     - none
     - register map, reset values, counters, a write against a counter update, accesses against both resets,
       and a cfg reset while the core still acknowledges with ``clk_core`` stopped: the next access, made
       eight cycles after the release and again in the first cycle, as a read and as a write, waits for
       ``clk_core``, is acknowledged once and returns its own register or lands

The sign-off goals take the bench figures: ``array_work_cycles`` (worst array cycles x cells) at most 4,608,
``latency_work_cycles`` (worst descriptor latency x cells) at most 5,600, and ``bench_max_beat_cycles`` at most
130.
