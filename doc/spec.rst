.. ----------------------------------------------------------------------------
.. spec.rst    Koel-REC recombiner specification
.. ----------------------------------------------------------------------------

==================================
Koel-REC Recombiner Specification
==================================

1. Design
=========

The Koel-REC recombiner joins two frequency-interleaved subbands of one radar
receive channel into one complex stream at 1.4 GS/s. Each subband (lane) is
filtered by a symmetric crossover FIR, held in an alignment delay, interpolated
by two in a fixed halfband filter and shifted to its band offset by a mixer.
The mixer's NCO phase is corrected by a pilot-tone tracking loop. The two mixer
outputs are summed and saturated to one 16-bit I/Q sample per cycle.

The block is one flat level, ``koel_rec``, on ASAP7 with ten SRAM macros.
Every datapath register runs on ``clk_core``, at 714 ps in the 1.40 GHz
grade and at 666 ps in the 1.50 GHz grade, which one layout serves (section
12). The register ring runs on ``clk_ring`` (10 ns), asynchronous to
``clk_core``.

The sizing parameter ``TAPS`` (crossover FIR length, even, 8 to 32) is 24.

1.1 Run cycles
--------------

A word is *accepted* when it is registered at the west edge with
``adc_valid`` high and placed as Section 3.2 says. The cycle after an accepted
word is a *run cycle*. In a run cycle every datapath register, NCO,
correlator, loop register and alignment-delay access advances by one step. In
every other cycle they hold. The whole ``clk_core`` datapath is therefore a
function of the sequence of accepted words, and every latency in this
specification counts run cycles. Run cycle ``m`` (from 0 after reset) is the
one in which the port register holds accepted word ``m``.

Accepted words alternate between I and Q, starting with I, so word ``2s`` is
the I part and word ``2s+1`` the Q part of complex input sample ``s``.

2. Formats
==========

The formats below are bit exact. ``sat16(v)`` clamps ``v`` to -32768 .. 32767.
``rnd15(v)`` is ``(v + 2**14) >> 15`` with an arithmetic shift, which rounds
half up. Phases are unsigned binary angles, a full turn being ``2**32``
(32-bit phases) or ``2**16`` (16-bit phases).

.. table:: Number formats

   ============================  ========  =============================
   Quantity                      Bits      Format
   ============================  ========  =============================
   ADC word                      12        signed Q1.11
   Crossover coefficient         16        signed Q1.15
   FIR output, lane samples      16        signed Q5.11
   Halfband coefficient          16        signed Q1.15
   Sine table entry              16        signed Q1.15, at most 32767
   NCO, pilot NCO phase          32        binary angle
   Pilot phase, loop error       16        binary angle, error signed
   Loop correction               32        binary angle
   Correlator sum                26        signed, Q5.11 scale
   Output sample                 16        signed Q5.11
   ============================  ========  =============================

2.1 Sine table
--------------

The quarter-wave table has 256 entries,
``T[a] = round(32767 * sin(2*pi*(a + 0.5)/1024))``. A 32-bit phase ``p`` is
looked up by its top ten bits: quadrant ``q = p[31:30]`` and address
``a = p[29:22]``, with ``b = 255 - a``.

.. table:: Quadrant mapping

   ===  ===========  ===========
   q    sin          cos
   ===  ===========  ===========
   0    ``T[a]``     ``T[b]``
   1    ``T[b]``     ``-T[a]``
   2    ``-T[a]``    ``-T[b]``
   3    ``-T[b]``    ``T[a]``
   ===  ===========  ===========

The half-step offset makes the mapping exact with no special case at the
quadrant edges.

3. Datapath
===========

3.1 Pipeline and latency
------------------------

Each unit's output is a register that loads in run cycles. The latency below
runs from the port register to the unit's output register, in run cycles.

.. table:: Lane pipeline

   ======================  ====================  ============  =====================
   Unit                    Module                Latency       Output
   ======================  ====================  ============  =====================
   Port register           ``koel_rec``          0             word ``m``
   Crossover FIR           ``rec_xover_fir``     4             FIR word ``m - 4``
   Alignment delay         ``rec_align_delay``   4 + 2 DELAY   lane word
   Halfband interpolator   ``rec_halfband``      Sec. 3.5      one complex sample
   NCO and mixer           ``rec_nco``,          4             one complex sample
                           ``rec_mixer``
   Band sum and output     ``rec_band_sum``      2             ``rp_i``, ``rp_q``
   ======================  ====================  ============  =====================

Latencies of the interleaved stages are even, so the I/Q parity of every word
stream equals that of the port register. The port-to-output latency is
measured by the bench as Section 9 says.

3.2 Word acceptance
-------------------

The west port register samples ``adc_valid``, ``adc_iq``, ``adc_sb0_data``
and ``adc_sb1_data`` in every cycle. A word is accepted when ``adc_valid`` is
high, the ``clk_core`` logic is out of reset, and ``adc_iq`` equals the
expected part: I (0) after reset and after each accepted Q word, Q (1) after
each accepted I word. A word of the wrong part is not accepted and acts as a
gap. So a Q word that has no I word before it since reset is not accepted,
and the I/Q order survives a reset of either domain.

The registered acceptance is the *run* signal. It is registered once for each
lane and once for the output stage, and synthesis keeps the copies.

3.3 Crossover FIR
-----------------

The FIR is symmetric with ``TAPS`` coefficients ``h[0..TAPS-1]``,
``h[TAPS-1-k] = h[k]``, of which ``h[0..TAPS/2-1]`` are programmed. It works
on the interleaved word stream with a two-word tap spacing, so I and Q share
it. In transposed form, with ``x[w]`` the accepted word ``w`` (0 for
``w < 0``) and ``set(w)`` the coefficient set in force for word ``w``::

    acc[w] = sum(k = 0 .. TAPS-1) h_set(w-2k)[k] * x[w-2k]
    y[w]   = sat16(rnd15(acc[w]))
    clip[w] = (rnd15(acc[w]) != y[w])

``acc`` is exact (at most 33 bits). A new coefficient set takes effect for
the products of the commit word (Section 6.3) and every later word, so the
next ``TAPS - 1`` outputs mix both sets. ``y[w]`` is in the FIR output register
in run cycle ``w + 4``.

Each multiplier's first stage takes the port register's word directly. That
stage is radix-4 Booth selection against coefficients held recoded in
registers, compressed to two rows.

The FIR's pipeline is as follows. Word ``m`` is in the port register in run
cycle ``m``. Its two Booth rows are registered in ``m + 1``, its products in
``m + 2`` and ``acc[m]`` in chain node 0 in ``m + 3``. Tap node ``k`` holds
the exact sum of ``TAPS - k`` products. The recoded coefficients load only at
the end of the run cycle with the port's commit marker and are 0 after reset,
so the FIR outputs 0 until the first commit.

``adc_clip[lane]`` is the registered ``clip`` of the FIR output word at the
west edge, and loads in run cycles like the datapath, so it shows
``clip[m - 4]`` after run cycle ``m``. ``adc_clip`` is 0 after reset. At 8
taps the FIR cannot saturate.

3.4 Alignment delay
-------------------

The alignment delay holds ``DELAY`` complex samples. FIR output sample ``s``
(words ``2s``, ``2s+1``) is written at position ``s``, counted from 0 after
reset. Lane sample ``n`` leaves the delay with source position
``r = n - D(n)``, where ``D(n)`` is the DELAY in force for sample ``n``
(Section 6.3). Its words are FIR words ``2r`` and ``2r+1``, or zero when
``r < 0``. The lane word stream is::

    a[m] = y_reg[m - 4 - 2 D]       (run cycles; zero before position 0)

Two samples share a 64-bit word (I of the even sample in bits 15:0, Q in
31:16, the odd sample in 63:32) in two 128x64 1R1W macros, 512 samples in
all. Position ``p`` lies in macro ``p[8]``, word ``p[7:1]``. DELAY lies
within Section 5.4's window, never above 500.

Sample ``s`` is written by one masked write in run cycle ``2s + 6``. Lane
sample ``n`` reads position ``r = n - D(n)`` in run cycle ``2n + 5``, and its
I and Q words leave in run cycles ``2n + 8`` and ``2n + 9``. Writes fall in
even run cycles and reads in odd ones, so no DELAY from 1 to 511 gives a
collision. No read is issued for ``r < 0``. ``lookup_pos`` shows ``r`` in run
cycles ``2n + 6`` and ``2n + 7``, two run cycles ahead of the I word, so that
the correction returns in step with the sample. The DELAY register resets to
128 and loads at the end of the run cycle with the FIR's commit marker.

3.5 Halfband interpolator
-------------------------

The halfband has 31 taps, ``g[-15..15]``, with ``g[0] = 1.0`` after the
interpolation gain of two and ``g[j] = 0`` for even ``j`` other than 0. The
odd taps come from a 31-tap windowed sinc (Kaiser window, beta 4.5), scaled
so that the sixteen sum to exactly 1.0.

.. table:: Halfband odd taps (Q1.15)

   ==========  ======  ======  ======  ======  ======  ======  ======  ======
   Tap         g[1]    g[3]    g[5]    g[7]    g[9]    g[11]   g[13]   g[15]
   ==========  ======  ======  ======  ======  ======  ======  ======  ======
   Value       20692   -6424   3332    -1895   1065    -556    250     -80
   ==========  ======  ======  ======  ======  ======  ======  ======  ======

For each lane sample ``n`` two complex outputs leave in consecutive run
cycles. The even output passes sample ``n`` unchanged, and the odd output is::

    odd[n] = sat16(rnd15(sum(k = 0 .. 7) g[2k+1] * (x[n-k] + x[n+1+k])))

for I and Q alike. If the I word of sample ``n`` is on the lane word in run
cycle ``a``, the even output is on ``hb_*`` in ``a + 20`` and the odd one in
``a + 21``. Both carry the correction of sample ``n``, and the commit marker
of sample ``s_c - 1`` rides with its odd output. Images above 0.6 of the
output Nyquist rate are at least 50 dB down.

3.6 NCO and mixer
-----------------

The mixer NCO keeps a 32-bit accumulator ``acc``. With output ``t`` the one
on ``hb_*`` in run cycle ``t``, ``acc[t] = acc[t-1] + F(t)`` and ``acc`` is 0
in run cycle 0. The phase used for output ``t`` is::

    phi[t] = acc[t] - B - corr[t]          (mod 2**32)
    B      = 2 * DELAY * F                 (mod 2**32)

where ``corr`` is the correction carried by the output's centre sample. ``B``
ties the mixer phase to the source position of the sample, so a change of
DELAY changes no output phase. After reset ``acc``, ``F`` and ``B`` are 0.
``F`` and ``B`` take their new values after the output that carries the
commit marker, and ``acc`` goes on from its old value. The mixer is::

    out_i = sat16(rnd15(in_i * cos - in_q * sin))
    out_q = sat16(rnd15(in_i * sin + in_q * cos))

3.7 Band sum
------------

``rp_i = sat16(lane0_i + lane1_i)`` and likewise for Q. The output register
loads in run cycles, and after reset holds 0. ``rp_valid`` is high in the
cycle after run cycle ``n`` (counted from 0 after reset) once
``n + 1 >= LATENCY_FILL + 2 * max(DELAY0, DELAY1)`` has held in some run
cycle since reset, with ``DELAY0`` and ``DELAY1`` the active values, which
change at a commit. It is low in every other cycle. ``LATENCY_FILL`` is 19,
the run cycles from the port register to the first output register value
that port word 0 reaches through the halfband's newest odd tap. A stalled
sample stays inside the block until valid returns.

Counted from the cycle in which the port register holds a word, the first
output that the word reaches shows 19 valid cycles plus ``2 * DELAY`` later
(20 from the pins), against the limit of 24 plus the programmed delay.

4. Memories
===========

.. table:: Macros, per lane

   ==================  ====================  =====  ==============================
   Wrapper             Macro                 Count  Use
   ==================  ====================  =====  ==============================
   ``rec_sram_1r1w``   fakeregfile_128x64    2      Alignment delay, 256 x 64 bits
   ``rec_sram_sp``     fakeram7_256x32       2      Pilot history, one per pilot
   ``rec_sram_sp``     fakeram7_256x32       1      Coefficient profiles
   ==================  ====================  =====  ==============================

Reads return data in the cycle after the access (218 ps after the clock in
the macro's typical view). The macro read data is registered before any
logic. The project's own behavioural models use the LEFs' pin names. After
reset the alignment delay reads zero for positions before 0, so the
memories' start contents never reach an output.

5. Tracking
===========

5.1 Pilot correlators
---------------------

Each lane has two pilot correlators, one at each band edge. Correlator
``k`` keeps a 32-bit pilot phase ``theta = base + pc``, where ``base`` starts
at 0 after reset and adds the pilot frequency word once per FIR output sample,
and ``pc`` is the lane's current correction. For FIR output sample
``(I, Q)`` with ``(sin, cos)`` from the table::

    pr = rnd15(I * cos + Q * sin)
    pi = rnd15(Q * cos - I * sin)

``pr`` and ``pi`` are summed over ``INT_COUNT`` samples into 26-bit sums and
dumped. Windows start at sample 0 after reset, follow each other without a
gap, and restart at the commit sample, where a partly filled window is
discarded.

5.2 CORDIC
----------

A shared sequential CORDIC in vectoring mode turns each dump ``(x, y)`` into a
16-bit phase, pilot 0 first. The inputs are sign-extended to 28 bits. If
``x < 0`` both are negated and ``z`` starts at ``0x8000``, else at 0. Then for
``i = 0 .. 15``: if ``y >= 0``, ``x += y >>> i``, ``y -= x_old >>> i``,
``z += A[i]``; else ``x -= y >>> i``, ``y += x_old >>> i``, ``z -= A[i]``,
with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1,
0``. The phase is ``z mod 2**16``.

5.3 Loop
--------

The pilot NCO adds the frequency in force for each sample after using it,
``base(s+1) = base(s) + F(s)``, so the commit sample keeps the phase reached
with the old frequency.

With pilot phases ``p1``, ``p2`` and the programmed references ``R1``, ``R2``
(16-bit)::

    d1 = p1 - R1;  d2 = p2 - R2                       (mod 2**16)
    e  = d1 + (signed16(d2 - d1) >>> 1)                (mod 2**16, signed)
    E  = signed32(e) << 16
    I  = I + (E >>> KI)                                (mod 2**32)
    c  = I + (E >>> KP)                                (mod 2**32)

The half-difference removes the false lock at 180 degrees of a plain mean,
and the references remove the pilots' own phase difference at the FIR output.
The integrator starts at 0 after reset. Each dump is processed with the gains,
references and lock settings in force when its window ended.

Lock is set after ``LOCK_COUNT`` consecutive dumps with ``|e| <= LOCK_THRESH``.
A set lock stays set while the dumps stay inside ``LOCK_THRESH``, whatever
``LOCK_COUNT`` becomes at a commit, and is cleared by the first dump outside
it. The run of dumps saturates at 255, a LOCK_COUNT of 0 acts as 1, and a
commit changes neither lock nor the run.
The register block holds each lane's lock status of the previous
``clk_core`` cycle, and a fall of lock sets the lane's ``LOST`` bit until a
ring write clears it (section 13).
``DUMP_COUNT`` counts complete windows and wraps at ``2**16``. A window that
is complete at ``s_c - 1`` is dumped with the old settings.

5.4 Correction queue and DELAY window
-------------------------------------

The correction ``c_k`` of window ``k`` is tagged with the position ``t_k`` of
the window's first sample. It enters the queue, and becomes the pilot NCOs'
``pc``, at FIR output sample ``t_(k+1) + 32``, whatever happens to the
windows in between. The queue keeps the eight newest corrections. A lane
sample with source position ``r`` is mixed with the correction of the newest
queued window whose tag is at or before ``r`` (compared modulo ``2**16``), or
with 0 if none is. The lookup for a sample sees every entry pushed at or
before that sample.

A commit keeps the queue, so finished corrections still reach the samples
that they cover. A commit is accepted only if, in each lane::

    max(INT_old, INT_new) + 32  <=  DELAY_new  <=  min(500, 7 * min(INT_old, INT_new) + 32)
    32 <= INT_new <= 256

Within this window the entry covering each read sample is always queued when
the sample is read.

5.5 History
-----------

Each dump writes one word to each pilot's history memory, at address
``dump_count mod 256``: the pilot phase ``p`` in bits 31:16 and the loop
error ``e`` in bits 15:0. The dump write goes first, and a ring read waits
for the next free cycle. A history word that was never written since power-up
reads as undefined data.

6. Register ring and crossing
=============================

6.1 Ring frame
--------------

The ring carries one 52-bit frame per ``clk_ring`` cycle when ``*_valid`` is
high. The ring node registers both directions.

.. table:: Ring frame

   ========  =======  ===========================================================
   Bits      Field    Meaning
   ========  =======  ===========================================================
   51:50     kind     1 write request, 2 read request, 3 answer, 0 unused
   49:46     hop      Requests: nodes still to pass; 0 addresses this node
   45:44     status   Answers: 0 done, 1 busy, 2 not ready, 3 failed
   43:32     address  Word address (Section 7)
   31:0      data     Write data, or read data in an answer
   ========  =======  ===========================================================

A request with hop 0 is taken and replaced by an empty slot, or by its busy or
not-ready answer at once. A request with another hop is passed on with hop
less one. Answers and unused frames pass unchanged. Each request gets exactly
one answer, which carries the request's address and, for a read, the data.
An answer waits for the first empty slot.

6.2 Crossing
------------

One access is outstanding at a time. A request that arrives while one is
outstanding, or while its answer waits, is answered busy and not performed. A
request that arrives while the ``clk_core`` logic is in reset is answered not
ready. The access crosses to ``clk_core`` by a four-phase handshake through
two-flop synchronizers. The address, data and read-data hold registers have
no reset and load only on a new access. A reset of one domain alone clears
its own side. The other side sees it through a synchronized in-reset flag,
abandons the outstanding access and answers failed. A reset within one
handshake of an acknowledge gives the correct read data or a failed status,
never wrong data with a done status.

6.3 Profile switch and commit
-----------------------------

Staging registers take the writes. Writing 1 to ``SWITCH`` requests a switch.
If the staged settings are outside Section 5.4's window for either lane, the
write is answered failed and nothing changes. Otherwise it is answered done
and ``SWITCH_PENDING`` is set. While it is set, staging writes, profile
memory writes and further switches are answered busy, and reads go on.

While the switch is pending, each lane loads its selected profile into its
shadow coefficients and computes ``B`` for its staged DELAY and frequency.
Once both are done, the switch commits in the first run cycle whose word is a
Q word, and no earlier than the Q word of run cycle ``q + 1092``, where run
cycle ``q`` holds the previous commit's Q word. The next accepted word, an I
word, is the *commit word*, and the complex sample that it starts is the
*commit sample* ``s_c``. Coefficients, pilot frequencies, loop gains,
references, lock settings, INT_COUNT, DELAY, ``F`` and ``B`` all change at
the commit sample, as the unit sections say. The commit clears
``SWITCH_PENDING``.

7. Registers
============

Word addresses are 12 bits. Bits 11:10 select registers (0), lane 0's
memories (1) or lane 1's memories (2). The register map is in the interface
description.

8. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins and each
passes a two-flop synchronizer of its own clock, then reset distribution
registers. Every flip-flop has a synchronous reset or none. Every clock-gate
enable is the run signal OR the domain's reset, and reset has priority over
every D-input enable. Each reset's minimum length is in the interface
description.

9. Test figures
===============

The workload run holds valid high and prints ``FIGURE throughput_pct N``
(output cycles over input-valid cycles in its steady window, in percent) and
``FIGURE fixed_latency_cycles N`` (valid cycles from a port word to the first
output that it affects, less ``2 * DELAY``).

The top-level testbench compares every ``rp_*``, ``adc_clip`` and ring
answer word with the reference model, bit for bit. Its twelve runs are
listed below.

.. table:: Testbench runs

   ==================  ==========================================================================
   Run                 Contents
   ==================  ==========================================================================
   ``workload``        Sustained valid words, throughput and fixed latency
   ``gaps_a``,         Random valid gaps and wrong-order words, with profile switches whose
   ``gaps_b``          commits fall in the traffic
   ``window_small``,   ``INT_COUNT`` and ``DELAY`` at the ends of their window, with random gaps
   ``window_large``
   ``acquire``         Lock acquisition with the pilots about 180 degrees apart at the FIR output,
                       then losses of lock that set ``LOST``, in lane 0 after a reference step
                       and in both lanes through a zero ``LOCK_THRESH``, with ``LOCK`` writes
                       that keep or clear it, also while a switch is pending
   ``saturate``        Full-scale inputs, clipping flags and output saturation, with ``CLIPPED``
                       read, cleared by writes of 0x2, 0x4 and 0x6, cleared in an ADC gap with
                       ``adc_clip`` at 1, kept by a ring reset and cleared by a core reset
   ``registers``       Every register and coefficient word with the ADC idle, a second switch
                       held back by the commit spacing, and the write outcomes of ``LOCK`` and
                       the read-only registers with a switch pending
   ``reset_traffic``   Each reset alone in mid-traffic, and an access in the first ring cycle after
                       it ends, also with ``LOST`` set in one lane, which the ring reset keeps and
                       the core reset clears
   ``reset_sweep``     A core reset, a ring reset and both together in each cycle of one read
   ``ring_traffic``    Every register, history words around each correlator dump, staging writes,
                       coefficient words and switches while the ADC runs, sustained and with
                       random gaps, accesses in the first cycle after each reset, and ``LOCK``
                       reads and writes at the edges of a lock status fall
   ``reset_crossing``  Each reset at its minimum length, alone and together, in every ``clk_ring``
                       and ``clk_core`` cycle of one access from a random register state, and
                       the access abandoned by a ring reset while the core executes it
   ==================  ==========================================================================

The ring accesses of ``ring_traffic`` are placed at exact ``clk_core``
edges, as the Koel-REC Interface, section 4.4, defines them. Its ``LOCK``
reads are placed at ``E = D`` and ``D + 1`` of a fall, and its writes at
``D`` to ``D + 2``, as section 2.1 of the interface gives. The abandoned
access can only happen with ``clk_ring`` faster than about six ``clk_core``
periods, so the last part of ``reset_crossing`` runs ``clk_ring`` at 1.5 ns,
outside the operating point.

10. Unit interfaces
===================

10.1 Conventions
----------------

Every ``clk_core`` unit has the ports ``clk``, ``rst`` (synchronous, active
high, the lane's distributed copy), ``run`` (the lane's copy of the
registered acceptance) and ``scan_en``. A unit whose registers advance in run
cycles instantiates ``rec_clock_gate`` with ``enable = run | rst`` and
``test_enable = scan_en``, and clocks those registers from the gated clock.
Logic that must also work in gaps (memory access for the ring, the
coefficient loader, registers) runs on ``clk`` itself. A strobe that leaves
run-cycle logic for such logic is qualified with ``run``, because a gated
register holds its value through a gap.

The *commit marker* rides with the last word (or output) that still uses the
old settings: at the port it is high in the run cycle of the Q word before
the commit word. A unit applies new settings from the word after the marked
one, and passes the marker on with that word. Units read new settings from
the active configuration of ``rec_regs`` when their marker arrives, because
``rec_regs`` copies the staged set into the active set at the end of the
port's marked run cycle ``q`` and changes it next at the end of run cycle
``q + 1092`` or later (Section 6.3). The active set therefore holds for at
least 1,092 run cycles, longer than the 1,028 run cycles (2 x 500 + 28) that
the marker takes to reach the mixer NCO at the largest DELAY.

10.2 Lane signals
-----------------

The table gives each signal between units, with its alignment in run cycles.

.. table:: Signals between lane units

   =====================  ======  ==============================================
   Signal                 Bits    Meaning
   =====================  ======  ==============================================
   ``port_word``          12      Port register word ``m`` in run cycle ``m``
   ``port_commit``        1       Commit marker at the port
   ``coef_shadow``        16 x    ``h[k]`` in bits ``16k+15:16k``, from
                          TAPS/2  ``rec_coef_store``; static while pending
   ``fir_word``           16      FIR word ``m - 4`` in run cycle ``m``
   ``fir_clip``           1       Saturation flag of ``fir_word``
   ``fir_commit``         1       Marker with the FIR word before the commit word
   ``lane_word``          16      Alignment delay output, Section 3.4
   ``lane_commit``        1       Marker with the lane word of sample ``s_c - 1``
   ``lookup_pos``         16      Source position of the sample whose I word
                                  leaves the delay two run cycles later
   ``lookup_valid``       1       ``lookup_pos`` is at or after position 0
   ``lookup_corr``        32      Correction for that sample, two run cycles
                                  after ``lookup_pos``
   ``hb_i``, ``hb_q``     16      Halfband output, one complex sample per run
                                  cycle
   ``hb_corr``            32      Correction of the output's centre sample
   ``hb_commit``          1       Marker with the last output of sample
                                  ``s_c - 1``
   ``mix_i``, ``mix_q``   16      Mixer output, four run cycles after ``hb_*``
   =====================  ======  ==============================================

10.3 Memory access port
-----------------------

``rec_regs`` reaches each memory wrapper through one port on ``clk``: a
one-cycle ``mem_req`` with ``mem_write``, ``mem_addr`` (8 bits) and
``mem_wdata`` (32 bits), answered by a one-cycle ``mem_ack`` with
``mem_rdata``, one or more cycles later. The coefficient store also takes
``load_start`` (one cycle) with ``profile`` (4 bits) and gives ``load_done``
(high from the end of the load to the next start). Profile ``p`` holds
``h[k]`` in bits 15:0 of word ``16p + k``.

11. Floorplan and clocking
==========================

11.1 Outline
------------

The outline is derived from the first full synthesis at ``TAPS`` 24, with
every flip-flop counted at the size of its scan twin. The figures are given
below.

.. table:: Outline derivation

   ====================================  ==================
   Item                                  Value
   ====================================  ==================
   Standard cells, scan flops counted    12,856.5 um2
   Macros (4 x 280.9, 6 x 351.1)         3,230.3 um2
   Starting utilization                  63%
   Core area                             25,547 um2
   Core, west to east x south to north   202.176 x 126.360 um
   Aspect ratio                          1.60
   Die (2.16 um margin)                  206.496 x 130.680 um
   ====================================  ==================

The core height is a whole number of row pairs (0.54 um), and the width a
whole number of sites.

The RTL was frozen at commit ``399fa35``, and the outline with it: a die of
206.496 x 130.680 um (26,984.9 um2) around a core of 202.176 x 126.360 um
(25,547.0 um2). Every later RTL change needs a reason from a report, a
review or a failing test, and is recorded in the run records.

The block is planned at about 85,000 placed cells. The limits allow up to
170,000 synthesized cells, twice that estimate, because the synthesis
settings alone move the count by about half. The counts of the signed-off
build (run 12) stand against the estimate in the following table.

.. table:: Cell count against the estimate

   ==========================  ========  ===============================================
   Stage                       Cells     Difference from the synthesized netlist
   ==========================  ========  ===============================================
   Synthesis                   82,323    none
   Placement                   84,781    port buffers, tie cells and design repair
   Routed, final               87,787    clock trees and 1,891 hold buffers
   ==========================  ========  ===============================================

The synthesized netlist stays 3% under the estimate, and the routed block
is 3% over it. The hold buffers serve the macros' inputs, the ports, the
scan links and paths between gated and free clock branches, and the run
record of the worst paths and hold buffers gives their causes.

11.2 Regions
------------

Lane 0 takes the north half and lane 1 the south half, and data flows west
to east in both. The port registers and the run and commit registers sit at
the west edge, the FIRs in 4 to 38% of the width, the macros with the
tracking logic in 36 to 68%, the halfband and mixer in 68 to 90%, and the
band sum with the ``rp_*`` registers in the last tenth.

These bands are the plan that sized the floorplan. Only the macros and pins
are fixed, and the placer has no fences, so the logic follows its
connections. In the routed block the FIRs fill the west third of each half
as planned, while the halfband, mixer and tracking logic of the two lanes
spread over the middle and east and cross the lane boundary, as the layout
picture shows.

Each lane's five macros stand upright (N or FN) flush with the lane's outer
edge, west to east from 36% of the width (x = 74.94 um): the alignment-delay
pair (FN, channel, N), the coefficient memory (FN) and the history pair (FN,
channel, N). Their signal pins are on M4 along one long edge, and each pin
edge faces a channel whose width is::

    live inputs x 5 hold buffers x 0.0729 um2 / (0.5 x macro height) + 2 um

rounded up to four sites, where 0.0729 um2 is the area of the hold buffer
(BUFx2, 0.27 x 0.27 um). That gives 8.42 um for the alignment-delay pair
(288 live inputs), 3.67 um for the history pair (84) and 2.81 um for the
coefficient memory (42). The macros take 56.7 um of the 64.7 um band.

11.3 Pins
---------

``adc_*`` and ``clk_core`` are on the west edge (the clock at mid-height),
``rp_*`` on the east edge, ``ring_*`` and ``clk_ring`` on the east half of
the north edge, and ``scan_*`` on the south edge. Scan pair ``k`` lies under
core chain ``k``'s column and the ring pair at 97% of the width.

From release 1.3 the outline and every signal pin are those of release
1.2's layout, which the top takes pin for pin. The floorplan sets the core
to 202.176 x 126.360 um and places each pin from a start written from
release 1.2's routed database (``signoff/release_1_2_pins.def``, generated by
``flow/pins_start.py``), which the sign-off's frozen check also compares
with the final layout.

11.4 Power grid
---------------

The grid has M1 and M2 rails and straps up to M9. The M8 and M9 straps carry
the block's supply pins at the channel's pitch, so the static drop is
analysed from the M9 pins down. Each macro and its 1.08 um halo have M5 and
M7 straps of their own in place of the core's. The M5 straps cross the
macro's M4 supply pins, and the M7 straps join them through the core M6,
which runs on over the macros, to the M8 straps. The widths and pitches of
every strap are given below.

.. table:: Power straps

   =====  ==========  ==========  ==========
   Layer  Region      Width (um)  Pitch (um)
   =====  ==========  ==========  ==========
   M5     Core        0.12        4.32
   M5     Macros      0.216       1.08
   M6     Core        0.288       8.64
   M7     Core        0.544       10.8
   M7     Macros      0.544       2.16
   M8     Core        1.6         21.6
   M9     Core        1.6         21.6
   =====  ==========  ==========  ==========

A register file draws about eight times the core's mean power density, and
the macro straps are sized for it.

From release 1.3 each macro that no M9 strap of a net crosses also has M8
feed straps of that net, 1.6 um wide, in the bands between the core M8
straps that leave 1 um to every other M8 shape. Each runs from the nearest
M9 strap of the net across the macro's M7 straps of the net, with via arrays
to both. A register file is 8.36 um wide against the 21.6 um pitch of
each net's M9 straps, so one net reached its macro only through a single
core M8 strap at one end of its M7 straps; the feed straps took the 1.50
GHz drop on VSS from 2.17% to 1.38% (Macro Feed Straps). They are wires,
not pins: the supply pins stay as in release 1.2.

11.5 Scan
---------

Scan replaces every flip-flop. Sixteen chains of 936 or 937 flip-flops run
on ``clk_core`` and one of 200 on ``clk_ring``. They are stitched by location
after global placement, and none ends on a synchronizer's first stage. The
scan flop's output is inverted (QN), so each stage inverts the shifted data.
The scan ports have 30% of their clock's period in every mode.

11.6 Clock tree
---------------

``clk_core`` enters at mid-height of the west edge and must reach about
15,000 registers, 42 clock gates and ten macros' clock pins across a
206 um die. The tree is drawn from the floorplan. A trunk runs from the pin
to the core's centre, and an H of four taps, one at the centre of each
quadrant, splits it between the lane halves and the west and east ends of
the pipeline. Each clock gate is placed at the centroid of its registers
and driven from its nearest tap, so that every gate stands at the same
level. Below the taps, the builder forms clusters of at most 32 registers
within 25 um (24 within 20 um up to release 1.3's first build) and
balances them, gated branches included. The levels, their
cells and their delays at SS are given below, early to late, read from the
worst setup path of the first trial of the tree (run A of the trials), a
path through the tracking loop's gate.

.. table:: clk_core levels at SS

   =====  ==========================  =======================  ==========  ==========
   Level  Cell                        Place                    Fanout      Delay (ps)
   =====  ==========================  =======================  ==========  ==========
   0      BUFx12f (builder)           at the pin               1           17 to 20
   1      BUFx24 trunk root           west edge                1           23 to 26
   2      BUFx24 trunk centre         core centre              4 taps      40 to 46
   3      BUFx16f tap                 quadrant centre          10 to 14    43 to 51
   4      ICGx3 gate                  centroid of its group    1           29 to 36
   5, 6   BUFx12f branch buffers      builder                  5 to 7      22 to 28
   7      BUFx8 to BUFx12f leaf       cluster centre           at most 24  31 to 39
   =====  ==========================  =======================  ==========  ==========

The sum, with the port's own driver and the wires, gives an expected mean
insertion of 255 to 285 ps at SS (``clk_ring`` keeps the builder's tree).

The builder sizes each of its cells to the smallest that meets its slew
aim. Its branches draw on six sizes, BUFx4, BUFx5, BUFx6f, BUFx8, BUFx12
and BUFx12f. Up to release 1.2 its leaves drew on BUFx4, BUFx8, BUFx12 and
BUFx12f, and most came out as BUFx4, which has half a BUFx8's internal
energy a transition; the leaves take most of the clock power, since their
switching power is mostly the registers' clock pins. At 666 ps the
builder, which by default sizes the tree against the data paths, upsized
the leaves wherever setup was short (release 1.3's first build: 533 BUFx8
and 174 BUFx12 or BUFx12f leaves, 10.57 mW of clock power). From then on
the tree is built for slew and skew alone, with leaves of BUFx8, BUFx6f,
BUFx5 and BUFx4 and a slew aim of 52 ps at SS, and setup rests on the
repair after the tree; the leaves come out mostly as BUFx6f (Clock Power
at 1.50 GHz).

The ten macros' clock pins have a buffer chain each, hung on a net between
the tap and the nearest free leaf buffer, and chosen among ten chains
(BUFx24 alone to BUFx2 ahead of BUFx12f) so that the pin's arrival comes
closest to 20 ps ahead of the registers' mean at SS. The lead lets the
macros' flat 50 ps hold time meet an earlier clock, since setup into the
macros has the most slack of any path class, and it is kept short because
the earliest macro sets the low end of the register and macro spread. The
macros' clock pins stand in the channels between the macros, where the
grid is thinnest, so the ECO stage brings every macro clock buffer above
the outline's cap down to it before its repair, which then mends the hold
that the later macro clock needs. The cap is a BUFx12f on the compact and
a BUFx10 on the standard, whose worst static drop at 1.50 GHz stood at the
alignment memories' clock buffers where their channel meets the north
edge. A BUFx8 leaves more than 60 ps of slew at an alignment memory's two
clock pins. The
trials that set these choices, and the figures of the final tree, are
recorded in the Clock Structure Trials run record.

From release 1.3 the tree stage takes out any buffer that the builder put
in series on the hand-placed trunk, one that is its net's only load, such
as the root buffer at the pin (level 0 above): it delays every sink alike,
and each port path loses a tenth of the insertion delay to the derates.
The builder may also put a buffer ahead of single taps, which balances
their quadrants against the others. The standard outline takes these out
too, since with them the accepted-word registers kept only +4.4 ps of
setup at 666 ps, and leaves its clock spread target open. The compact
outline keeps them.

After the macros and port registers are hung, a leaf whose registers
arrive more than 20 ps after the registers' mean at SS has the builder's
branch buffer of highest output slew on its way up to its gate or tap
upsized one step, up to three times. The builder sizes each branch buffer
to the smallest that meets the slew aim, and a BUFx4 with a long load set
the late end of a 53.4 ps spread (run 49).
The eight accepted-word port registers (``run_*``, ``commit_*`` and
``expect_q``) take the SLVT scan flop and a leaf of their own, aimed 8 ps
after their mean arrival. The leaf is the feed and buffer whose arrival
comes closest to the aim among those that drive the group within the
leaves' 52 ps slew aim, and a group that none can drive is split at the
widest gap between its registers into leaves of their own. While a
group's setup at SS is short of the outline's aim (13 ps on the standard,
33 ps on the compact), the ECO stage slows its leaf by a smaller buffer
and then by a delay buffer ahead of it, as long as the group's hold at FF
keeps the ADC inputs' margin (5 ps on the standard, 10 ps on the compact)
and the slew stays within the aim.
The two ``adc_clip`` registers take a leaf of their own aimed 10 ps before
their mean arrival. A macro's clock may also hang on its nearest leaf's
output, where the way from the tap is early. The spare flip-flops
(section 11.7) hang on a register leaf within 10 um where there is one, and
keep the builder's leaf otherwise.

11.7 Spare cells
----------------

The layout carries groups of spare cells, so that a functional change of
the size of a lock flag (section 13) can be made in the metal layers alone. A group is placed after global placement at the cell of
its unit nearest to the unit's mean place, where a change to that unit
would land. The groups are given below.

.. table:: Spare groups

   ============  ==============================================  ====================
   Group         Unit, by cell names                             Flip-flop clocks
   ============  ==============================================  ====================
   regs          register block ``u_regs``                       ``clk_core`` x 2
   handshake     ring handshake ``u_handshake``                  ``clk_core``, ``clk_ring``
   loop0, loop1  each lane's loop control, its correlators       ``clk_core`` x 2
                 and CORDIC excluded
   nco0, nco1    each lane's NCO ``u_nco``                       ``clk_core`` x 2
   out0, out1    each lane's mixer, the lane's output            ``clk_core`` x 2
   band_sum      band sum ``u_band_sum``                         ``clk_core`` x 2
   ============  ==============================================  ====================

Each group holds 16 cells: a tie-low cell, two scan flip-flops (SDFHx1) and
one gate of each kind that the loss-of-lock flag needs (AND2, NAND2, NOR2,
OR2, AO21, OA21, AOI21, OAI21, two inverters, a buffer, an XOR2 and an AO22,
which with one of the inverters on the select is the two-input multiplexer
that the kit lacks). Every gate input and each flip-flop's D are tied low
through the group's tie cell, and the gate outputs are open. The gates, the
tie cell and its net are marked do not touch, so that no repair removes,
resizes or buffers them. The nine groups hold 144 cells, about 0.16% of the
placed cells, against a limit of 0.5%.

The spare flip-flops are in the scan chains. Their SE is on ``scan_en``,
and the stitch after global placement links them by place like every other
scan flop, so a flip-flop that a later change puts to use is already
scanned and its chain needs no change in metal, and a spare flip-flop's
own faults are tested by the shift. The clock tree stage hangs each on the
nearest ungated leaf of its clock that drives registers, where the builder
had given the groups leaves of their own.

11.9 Compact outline
--------------------

The compact outline is a second layout of the same RTL in a smaller die,
chosen by the make variable ``OUTLINE=compact`` and built in
``build/compact/``. It closes at the 1.40 GHz grade alone (714 ps,
``constraints/koel_rec_func.sdc``), which synthesis also reads. Its
limits file bounds the die to 24,000 um2. The standard outline and its 63%
rule are unchanged.

The outline is derived from the die area limit in place of a starting
utilization: the largest core of 1.6 to 1 on the grid of row pairs
(0.54 um) and four sites (0.216 um) whose die, with the 2.16 um margin,
stays within the limit. The derivation is given below, with the netlist
synthesized at 714 ps and every flip-flop counted at the size of its scan
twin.

.. table:: Compact outline derivation

   ====================================  ====================================
   Item                                  Value
   ====================================  ====================================
   Die area limit                        24,000 um2
   Core, 220 row pairs x 3,520 sites     190.080 x 118.800 um (22,581.5 um2)
   Die (2.16 um margin)                  194.400 x 123.120 um (23,934.5 um2)
   Die with one row pair more            195.264 x 123.660 um (24,146.3 um2)
   Standard cells, scan flops counted    12,873.6 um2
   Macros (4 x 280.9, 6 x 351.1)         3,230.3 um2
   Starting utilization                  71.3%
   ====================================  ====================================

The width follows from the height at 1.6 to 1, rounded to four sites, so
221 row pairs give a die 146 um2 over the limit. The core and die are
frozen in the compact outline's settings once derived.

Each signal pin keeps its edge, its order along the edge and its place as
a share of the core's span along that edge, taken from release 1.2's pins.
A pin at ``p`` um along the standard's edge stands at::

    2.16 + (p - 2.16) x compact core span / standard core span

on the nearest track of its layer (0.048 um on M4 and M5), and the pins of
an edge are then pushed apart in order to at least two tracks. An absolute
copy would put the ring chain's scan pair (``scan_in[16]``, ``scan_out[16]``,
x = 197.3 to 199.3 um) outside the 194.40 um die. The share keeps
``clk_core`` at mid-height of the west edge (61.548 um, the track next to
61.56 um), each scan pair under its chain's column and the ring chain's
pair at 97% of the width. Layers and pin sizes are release 1.2's. The
pins of each edge are given below.

.. table:: Compact pins by edge

   =====  ====  =====  ===================  ===================
   Edge   Pins  Layer  Standard span (um)   Compact span (um)
   =====  ====  =====  ===================  ===================
   West   30    M4     46.96 to 93.04       44.27 to 87.61
   East   33    M4     56.65 to 86.51       53.39 to 81.52
   North  108   M5     132.59 to 154.86     124.76 to 145.74
   South  35    M5     7.12 to 199.26       6.83 to 187.45
   =====  ====  =====  ===================  ===================

The ring pins stand 0.096 um apart in release 1.2's layout, so 85 pins are
pushed apart, by at most 0.31 um from their share.

The regions of section 11.2 are shares of the core width and carry over.
Each band's load in one lane half (59.4 um high) is given below, from the
synthesized unit areas before the scan swap.

.. table:: Compact bands by unit area, one lane

   ==================  ================  ==========================  =============  ==========  ====
   Band                Compact x (um)    Units                       Cells (um2)    Band (um2)  Fill
   ==================  ================  ==========================  =============  ==========  ====
   4 to 38%            9.76 to 74.39     ``u_fir``                   2,107.3        3,838.8     55%
   36 to 68%           70.59 to 131.41   macros, ``u_loop``,         1,615.1 and    3,613.0     100%
                                         memory units' logic         1,995.0
   68 to 90%           131.41 to 173.23  ``u_halfband``, ``u_nco``,  1,404.5        2,484.0     57%
                                         ``u_mixer``
   ==================  ================  ==========================  =============  ==========  ====

The tracking band is full with its own units, so the tracking logic
spreads east and over the lane boundary as on the standard outline. The
macros keep the standard's arrangement from x = 70.578 um (36% of the
width on the site grid). The channel rule of section 11.2 gives the same
widths, 8.42, 3.67 and 2.81 um, since the live inputs and macro heights
are unchanged. The macros take 56.7 um of the 60.8 um band, and the two
macro rows stand 34.73 um apart.

The power grid keeps the standard's layers, widths and pitches. The straps
of both nets alternate every 10.8 um on M8 and M9, so 11 M8 straps fit the
118.8 um core height and 18 M9 straps the 190.08 um width, against 12 and
19 on the standard (12 M8 straps would need 120.4 um). The offset of 5.4 um
reaches both counts. M8 starts with VDD, so VDD keeps its six straps and
VSS has five. M9 has nine straps of each net, so VDD keeps its nine and
VSS loses one of its ten. The counts are given below.

.. table:: Supply straps by outline

   =====  ==========  ======  ==========  ===========  ===========
   Layer  Outline     Offset  First net   VDD straps   VSS straps
   =====  ==========  ======  ==========  ===========  ===========
   M8     Standard    5.4 um  VSS         6            6
   M8     Compact     5.4 um  VDD         6            5
   M9     Standard    5.4 um  VSS         9            10
   M9     Compact     5.4 um  VSS         9            9
   =====  ==========  ======  ==========  ===========  ===========

The feed straps of section 11.4 are added by the same rule.

The clock tree of section 11.6 is found by query on either outline: the
trunk root 20 sites east of the core's west edge at the height of the
``clk_core`` pin, the trunk's end at the core's centre (97.20, 61.56 um),
the four taps at the quadrant centres (x = 49.68 or 144.72 um, y = 31.86
or 91.26 um), each clock gate at its registers' centroid and each macro's
chain chosen by arrival. The tree's own settings hold no outline figure.
The outline settings say whether the buffers ahead of single taps are
taken out (section 11.6).
On the compact outline a macro may come at most 5 ps ahead of its aim
(the registers' mean less the 20 ps lead) while a later feed allows it,
since one macro with no feed nearer than 11 ps early otherwise set the low
end of a 52.2 ps spread at SS. A spare flip-flop that the builder puts on
a register leaf farther than 10 um away is moved to a register leaf within
10 um, as one that it puts on a leaf of its own is. The spare groups of
section 11.7 are placed by query in the same way.

The outline settings also give the ECO's hold margins on register paths
and on paths from the ADC inputs, 6.5 and 5 ps on the standard and 8 and
10 ps on the compact (Release 1.5 Build Record, section 4). The compact's
figures at 714 ps are given in that record.

12. Speed grades
================

From release 1.3 one layout serves two grades, which differ only in the
``clk_core`` period. They are given below.

.. table:: Speed grades

   ==========  ============  ===========================  ==========================================
   Grade       ``clk_core``  Setup and hold uncertainty   Functional constraints, configuration
   ==========  ============  ===========================  ==========================================
   1.40 GHz    714 ps        21.42 ps, 8 ps               ``koel_rec_func.sdc``, ``koel_rec.toml``
   1.50 GHz    666 ps        19.98 ps, 8 ps               ``koel_rec_func_1500.sdc``,
                                                          ``koel_rec_1500.toml``
   ==========  ============  ===========================  ==========================================

Both grades source ``koel_rec_func_edges.sdc`` for the ring clock, port
budgets, scan ports and crossing, and shift mode is the same in both. The
outside delays at the west and east edges (465 ps and 320 ps) are routes
and a neighbour's input, which do not get faster with the clock, so at
1.50 GHz the block keeps 201 ps of the west period and 346 ps of the east.
Each crossing bound is one period of ``clk_core`` (or of ``clk_ring`` for
the ring reset) in the mode that reads it, so that its reason holds in both
grades and in shift mode.

The flow closes the layout at 666 ps: synthesis, placement, the clock tree
and every repair read the 1.50 GHz constraints. No RTL change was made for
timing, so ports, latency and the cycle behaviour at the ports are the same
at both grades.

The testbench's cases are timed for 714 ps. The 1.50 GHz configuration's
power check runs the workload at 666 ps, and the crossing and reset
scenarios are run at 666 ps outside the locked testbench, with cases
generated for 666 ps and the 1.50 GHz reset minimum of the Koel-REC
Interface, section 3.1 (Crossing and Reset Runs at 1.50 GHz).

13. Lock flags
==============

Each lane's ``LOCK`` register holds two flags beside the lock status in
bit 0, which record events until firmware clears them. ``LOST`` (bit 1)
records a fall of the lock status and ``CLIPPED`` (bit 2) a saturation of
the lane's crossover FIR. Both are in ``rec_regs``. A write to a lane's
``LOCK`` clears the flags whose bits it sets, so one write clears either or
both, and its answer carries data 0. An event in the cycle of a clearing
write wins, so no event goes unseen. A core reset clears both flags and a
ring reset alone keeps them. ``ID`` reads 0x4B520002, whose bits 7:0, the
register map revision, tell firmware that ``CLIPPED`` is there (Koel-REC
Interface, sections 2 and 2.2).

13.1 Logic
----------

Each flag of lane ``l`` is one register, with the terms below.
``lock_select[l]`` decodes address 0x110 or 0x210, so a clear of one lane
never touches the other, and the request term makes the clear one cycle
long, since the capture registers hold the access until the next one.
``run`` is ``run_control``, which is loaded from the accepted-word strobe in
the same cycle as ``run_output``, the enable of the ``adc_clip`` registers,
so ``CLIPPED`` sets exactly when ``adc_clip[l]`` loads a 1. The FIR's own
clip register holds its value through an ADC gap, so it is never used
alone.

.. table:: Terms of the flags of lane l

   ==================  =====================================================  ========================================================
   Term                ``LOST``                                               ``CLIPPED``
   ==================  =====================================================  ========================================================
   Event               ``lock_previous[l] & ~stat_lock[l]``                   ``run & fir_clip[l]``
   Clear               ``bus_request & bus_write & lock_select[l]``           ``bus_request & bus_write & lock_select[l]``
                       ``& bus_write_data[1]``                                ``& bus_write_data[2]``
   Next value          ``~rst & (event | (lost[l] & ~clear))``                ``~rst & (event | (clipped[l] & ~clear))``
   Read                bit 1, ``lost[l] | event``                             bit 2, ``clipped[l]``
   ==================  =====================================================  ========================================================

``rst`` is the register block's copy of the core reset, and
``lock_previous[l]`` is the lock status one cycle earlier, also cleared by
it. The read of ``LOST`` includes the event, so a read in the cycle of a
fall already returns 1. The read terms enter the read data only on a read
of the lane's ``LOCK``.

13.2 Tests
----------

The testbench's ``acquire``, ``registers``, ``reset_traffic`` and
``ring_traffic`` runs read and clear ``LOST`` (section 9). ``saturate``
reads both lanes' ``LOCK`` after its clips, writes 0x2, 0x4 and 0x6, clears
``CLIPPED`` in an ADC gap with ``adc_clip`` at 1 and reads 0 after it, and
keeps the flag through a ring reset and clears it by a core reset; every
``ID`` read expects 0x4B520002. The flags' edges are covered by the
saturation record runs, which must fail on a copy of the register block
without ``CLIPPED``, and by the register block's unit test with its broken
copies (Saturation Record Bench Runs).
