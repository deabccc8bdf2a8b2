.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and resets of koel_rec
.. ----------------------------------------------------------------------------

===========================
Koel-REC Interface
===========================

1. Ports
========

Every data port is registered at its edge. Widths are in bits.

.. table:: Ports

   ======  ===================  ===  =====  ========  ===========================================
   Edge    Port                 Dir  Width  Clock     Use
   ======  ===================  ===  =====  ========  ===========================================
   West    ``clk_core``         in   1                Sample clock, 1.40 or 1.50 GHz
   West    ``rst_core_n``       in   1                Reset of the ``clk_core`` logic, active low
   West    ``adc_valid``        in   1      core      Sample-valid shared by both subbands
   West    ``adc_iq``           in   1      core      High for Q words, low for I words
   West    ``adc_sb0_data``     in   12     core      Subband 0 word, two's complement
   West    ``adc_sb1_data``     in   12     core      Subband 1 word, two's complement
   West    ``adc_clip``         out  2      core      Per subband, FIR output saturated
   East    ``rp_valid``         out  1      core      Recombined sample valid
   East    ``rp_i``             out  16     core      Recombined I
   East    ``rp_q``             out  16     core      Recombined Q
   North   ``clk_ring``         in   1                Ring clock, 100 MHz
   North   ``rst_ring_n``       in   1                Reset of the ring logic, active low
   North   ``ring_in_valid``    in   1      ring      Frame from the upstream node
   North   ``ring_in_data``     in   52     ring      Frame from the upstream node
   North   ``ring_out_valid``   out  1      ring      Frame to the downstream node
   North   ``ring_out_data``    out  52     ring      Frame to the downstream node
   South   ``scan_en``          in   1      both      Scan shift enable
   South   ``scan_in``          in   17     both      Chain inputs, 0 to 15 on ``clk_core``,
                                                      16 on ``clk_ring``
   South   ``scan_out``         out  17     both      Chain outputs
   ======  ===================  ===  =====  ========  ===========================================

2. Register map
===============

Addresses are 12-bit word addresses with 32-bit data. Bits 11:10 select the
register space (0), lane 0's memories (1) or lane 1's memories (2). In the
register space, bits 9:8 select the global block (0), lane 0 (1) or lane 1
(2), and bits 7:0 the offset. Staged registers read back their staged value
and take effect at a commit. An address that maps to nothing reads 0 and
ignores writes, with a done status. A write to a read-only register or to a
history memory is answered failed. ``LOCK`` is the exception: its bits 1 and
2 are cleared by a write (Sections 2.1 and 2.2).

.. table:: Global registers (base 0x000)

   ======  ================  ====  ===========  =================================================
   Offset  Name              Mode  Reset        Fields
   ======  ================  ====  ===========  =================================================
   0x00    ``ID``            RO    0x4B520002   Block identifier. Bits 7:0, register map
                                                revision
   0x01    ``CONTROL``       W     0            Bit 0 ``SWITCH``: write 1 to request a profile
                                                switch. Reads 0
   0x02    ``STATUS``        RO    0            Bit 0 ``SWITCH_PENDING``, bit 1 ``SWITCH_REFUSED``
                                                (the last switch was outside the window)
   0x03    ``COMMIT_COUNT``  RO    0            Bits 15:0, commits since reset
   ======  ================  ====  ===========  =================================================

.. table:: Lane registers (base 0x100 for lane 0, 0x200 for lane 1)

   ======  =================  ======  ==========  ================================================
   Offset  Name               Mode    Reset       Fields
   ======  =================  ======  ==========  ================================================
   0x00    ``PROFILE``        Staged  0           Bits 3:0, coefficient profile to load
   0x01    ``NCO_FREQ``       Staged  0           Mixer frequency word ``F``, per 1.4 GS/s output
   0x02    ``PILOT0_FREQ``    Staged  0           Pilot 0 frequency word, per FIR output sample
   0x03    ``PILOT1_FREQ``    Staged  0           Pilot 1 frequency word, per FIR output sample
   0x04    ``PILOT0_REF``     Staged  0           Bits 15:0, reference phase ``R1``
   0x05    ``PILOT1_REF``     Staged  0           Bits 15:0, reference phase ``R2``
   0x06    ``LOOP_GAIN``      Staged  0x00000804  Bits 4:0 ``KP``, bits 12:8 ``KI``
   0x07    ``INT_COUNT``      Staged  64          Bits 8:0, samples per window, 32 to 256
   0x08    ``DELAY``          Staged  128         Bits 8:0, alignment delay in samples
   0x09    ``LOCK_THRESH``    Staged  0x0400      Bits 15:0, largest ``|e|`` counted as locked
   0x0A    ``LOCK_COUNT``     Staged  8           Bits 7:0, consecutive dumps needed for lock
   0x10    ``LOCK``           Status  0           Bit 0, lock status (Section 2.1). Bit 1
                                                  ``LOST``, set when bit 0 falls, cleared by a
                                                  write with bit 1 set. Bit 2 ``CLIPPED``, set
                                                  when the lane's FIR saturates, cleared by a
                                                  write with bit 2 set
   0x11    ``DUMP_COUNT``     RO      0           Bits 15:0, dumps since reset; bits 7:0 are the
                                                  next history address
   0x12    ``CORRECTION``     RO      0           Newest loop correction ``c``
   ======  =================  ======  ==========  ================================================

Bit 1 of ``LOCK`` is new in release 1.2. In release 1.1 ``LOCK`` holds
bit 0 alone and a write to it is answered failed. Bit 2 of ``LOCK`` is new in
release 1.4, which reads ``ID`` as 0x4B520002. Up to release 1.3 ``ID`` reads
0x4B520001 and bit 2 of ``LOCK`` reads 0, so firmware can tell the two apart
by the revision in bits 7:0 of ``ID``.

.. table:: Memory windows (lane 0 base 0x400, lane 1 base 0x800)

   ===============  ======  ===============================================
   Offset           Mode    Contents
   ===============  ======  ===============================================
   0x000 to 0x0FF   RW      Coefficient profiles, profile ``p`` at
                            ``16p``, ``h[k]`` in word ``16p + k``. All 32
                            bits are kept and read back, and the FIR uses
                            bits 15:0
   0x100 to 0x1FF   RO      Pilot 0 history
   0x200 to 0x2FF   RO      Pilot 1 history
   ===============  ======  ===============================================

2.1 Loss of lock
----------------

Firmware reads ``LOCK`` far less often than a lane dumps, so a lane can
lose lock and regain it between two reads. ``LOST`` holds such a loss until
firmware clears it. It is set when the lane's lock status falls from 1 to 0.
The lock status is set after ``LOCK_COUNT`` consecutive dumps inside
``LOCK_THRESH``. A set lock stays set while the dumps stay inside, whatever
``LOCK_COUNT`` becomes at a commit, and falls at the first dump outside
``LOCK_THRESH``. Lock being acquired does not set ``LOST``, and neither does
a core reset that clears the lock status. The two lanes have a ``LOST`` bit
each and never affect each other. The rules are given in the following
table.

.. table:: ``LOST`` of one lane

   =============================================  ===================================================
   Event                                          Effect on ``LOST``
   =============================================  ===================================================
   Lock status falls from 1 to 0                  Set
   Lock status rises, or stays                    None
   Write to ``LOCK`` with bit 1 set               Cleared, unless a fall meets the write (below)
   Write to ``LOCK`` with bit 1 clear             None
   Fall and clearing write in one cycle           Ends set
   Core reset (``rst_core_n``)                    Cleared
   Ring reset (``rst_ring_n``) alone              None
   Commit                                         None, since a commit does not change the lock
                                                  status
   =============================================  ===================================================

A write to ``LOCK`` is answered done, whether or not a switch is pending.
Bit 0 and bits 31:3 ignore writes. The register block records a fall one
``clk_core`` edge after the dump edge at which bit 0 falls. A read of bit 1
returns the recorded flag OR a fall that is still to be recorded, so bit 1
reads set in the same read that first shows bit 0 clear. In the timing of
Section 4.4, with the lock status falling at dump edge ``D``, the outcomes
are as follows:

- A read performed at ``E = D`` returns both bits as they stood before the
  fall, bit 0 set.
- A read performed at ``E = D + 1`` or later returns bit 0 clear and
  ``LOST`` set, until a write clears it.
- A clearing write performed at ``E = D`` clears ``LOST``, and the fall
  sets it again at ``D + 1``. One performed at ``E = D + 1`` meets the
  recording of the fall, and ``LOST`` is not cleared. In both cases
  ``LOST`` ends set. One at ``E = D + 2`` or later clears it.

2.2 Saturation record
---------------------

``adc_clip`` shows the saturation of the FIR output word that it carries, and
changes with every accepted word, so a saturation between two reads of the
port can go unseen. ``CLIPPED`` holds it until firmware clears it. It is set
at the ``clk_core`` edge at which that subband's ``adc_clip`` register loads
a 1, that is at each run cycle whose FIR output word saturated (Koel-REC
Specification, section 3.3). In a cycle with no accepted word ``adc_clip``
holds its value and ``CLIPPED`` is not set, even where ``adc_clip`` reads 1.
Each lane has its own bit, and the two never affect each other. The rules
are given in the following table.

.. table:: ``CLIPPED`` of one lane

   =============================================  ===================================================
   Event                                          Effect on ``CLIPPED``
   =============================================  ===================================================
   ``adc_clip`` of the lane loads a 1             Set
   ``adc_clip`` loads a 0, or holds               None
   Write to ``LOCK`` with bit 2 set               Cleared, unless a saturation meets the write (below)
   Write to ``LOCK`` with bit 2 clear             None
   Saturation and clearing write in one cycle     Ends set
   Core reset (``rst_core_n``)                    Cleared
   Ring reset (``rst_ring_n``) alone              None
   Commit                                         None
   =============================================  ===================================================

Bits 1 and 2 of ``LOCK`` are cleared independently. A write of 0x2 clears
``LOST`` alone, 0x4 ``CLIPPED`` alone and 0x6 both, in the lane addressed.
A read of bit 2 returns the recorded flag. In the timing of Section 4.4,
with ``adc_clip`` of the lane loading a 1 at edge ``C``, the outcomes are as
follows:

- A read performed at ``E = C`` returns ``CLIPPED`` as it stood before
  ``C``.
- A read performed at ``E = C + 1`` or later returns ``CLIPPED`` set, until
  a write clears it. The first read to show the saturation is therefore
  performed at the edge after the one at which ``adc_clip`` goes to, or
  stays at, 1 for that word.
- A clearing write performed at ``E = C`` meets the saturation, and
  ``CLIPPED`` ends set. One performed at ``E = C + 1`` or later clears it.

3. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low at the
pins. Each pin is sampled by two flip-flops of its own clock and then drives
synchronous, active-high reset copies through one stage of distribution
registers. No flip-flop has an asynchronous reset. Both clocks must run
while either reset is asserted.

3.1 Latency and minimum length
------------------------------

The logic behind a pin enters reset two to three cycles of its clock after
the pin falls and leaves it two to three cycles after the pin rises. With
``Tc`` the ``clk_core`` period and ``Tr`` the ``clk_ring`` period, the
steps that a reset must cover are listed below, worst case.

.. table:: Steps covered by a reset

   ==================================================  ===============  ===============
   Step                                                ``rst_core_n``   ``rst_ring_n``
   ==================================================  ===============  ===============
   Pin synchronizer and distribution register          3 Tc             3 Tr
   In-reset flag register                              1 Tc             1 Tr
   Flag synchronizer in the other domain               2 Tr             3 Tc
   Other side drops its handshake line                 1 Tr             1 Tc
   Synchronizer back to the reset domain               3 Tc             2 Tr
   Release latency of the pin synchronizer, deducted   -2 Tc            -2 Tr
   ==================================================  ===============  ===============

The sums are ``5 Tc + 3 Tr`` and ``4 Tr + 4 Tc``. One more handshake cycle
of the slower clock and a margin for synchronizer settling give one rule
for both pins:

.. table:: Minimum reset length

   ===============  ==================  ========================  ========================
   Pin              Minimum low time    1.40 GHz and 100 MHz      1.50 GHz and 100 MHz
   ===============  ==================  ========================  ========================
   ``rst_core_n``   5 Tr + 8 Tc         55.7 ns, 79 ``Tc``        55.3 ns, 84 ``Tc``
   ``rst_ring_n``   5 Tr + 8 Tc         55.7 ns, 6 ``Tr``         55.3 ns, 6 ``Tr``
   ===============  ==================  ========================  ========================

The cycle counts are the minimum rounded up to whole periods of the pin's
own clock. At 1.50 GHz a reset held for 79 core cycles, enough at 1.40 GHz,
is 2.7 ns short.

A shorter pulse can be missed or can leave the crossing with an access that
is executed after the reset ends. The handshake makes no assumption on the
ratio of the two clock periods, so the rule and the outcomes below hold for
any ``clk_ring`` period.

3.2 Reset of one domain
-----------------------

A reset of one domain clears that domain's own logic and handshake side. The
other domain sees it through a synchronized in-reset flag and keeps its own
state. The outcomes are given in the following table.

.. table:: Effect of a reset of one domain alone

   ==============================  ==================================================  ==================================================
   Item                            ``rst_core_n`` alone                                ``rst_ring_n`` alone
   ==============================  ==================================================  ==================================================
   Registers (Section 2)           Return to their reset values                        Keep their values
   ``LOST`` (Section 2.1)          Cleared, and not set by the lock status clearing    Kept
   ``CLIPPED`` (Section 2.2)       Cleared                                             Kept
   Coefficient and history words   Keep their contents                                 Keep their contents
   ADC words                       Not accepted while the core logic is in reset       Accepted as usual
   Ring frames                     Forwarded as usual                                  Not forwarded, ``ring_out_valid`` low
   New requests to this block      Answered not ready                                  Dropped without an answer
   Outstanding access              Answered failed, or done with correct data if the   Lost without an answer, and never acknowledged
                                   acknowledge was already seen
   Pending switch                  Cleared                                             Kept, and commits as usual
   ==============================  ==================================================  ==================================================

A write that is answered failed, or that is lost in a ring reset, may or may
not have been performed. A register write that reached the core is cleared
by the core reset, but a coefficient memory write may have taken effect. The
ring master must time out an access that is lost and issue it again. A read
answered done returns the value from before the reset.

The core finishes an access that it has started. When it sees the ring
reset before the access is done, it abandons the access: the access is
performed but not acknowledged, and the ring gets no answer. The ring drops
its request one ``clk_ring`` cycle after raising it at the earliest, and the
core is done with every access within nine ``clk_core`` cycles of the edge
that raised it, so an access is abandoned only when ``Tr`` is below about
6 ``Tc``. This never happens at 100 MHz.

When both pins are reset together, the registers behave as under the core
reset and the frames as under the ring reset. The outstanding access is then
answered done or failed, or not at all.

The ring sees the end of a core reset up to three ``clk_ring`` cycles after
the core logic leaves reset, so a request that arrives in that period is
still answered not ready. After a ring reset that met its minimum length,
a request in the first ``clk_ring`` cycle out of reset is taken.

4. Ring access
==============

The ring node registers both directions, so a frame passes the node in two
``clk_ring`` cycles. A slot is *empty* when ``ring_in_valid`` is low or the
frame kind is 0. The node handles each arriving frame as follows.

.. table:: Frame handling

   ===============================  =========================================================
   Arriving frame                   Leaving frame two cycles later
   ===============================  =========================================================
   Request with hop 0, taken        Empty slot (valid, all bits 0)
   Request with hop 0, refused      Busy or not-ready answer in the same slot
   Request with another hop         The same request with hop less one
   Answer, or unused frame          Unchanged
   Empty slot, answer waiting       This node's answer
   Ring logic in reset              Nothing (``ring_out_valid`` low)
   ===============================  =========================================================

4.1 Answers
-----------

Every request addressed to this block gets exactly one answer, except when
the ring logic is reset first. An answer has kind 3, hop 0, the request's
address and one of the status values below. Its data field holds the read
data of a read answered done, and 0 in every other answer.

.. table:: Answer status

   ======  ===========  ==========================================================
   Value   Status       Given when
   ======  ===========  ==========================================================
   0       done         The access was performed
   1       busy         An access is outstanding or its answer waits, or the
                        write is refused while a switch is pending
   2       not ready    The core logic is in reset, as seen by the ring
   3       failed       Write to a read-only register other than ``LOCK`` or
                        to a history window, switch outside the window, or
                        core reset during the access
   ======  ===========  ==========================================================

A request is refused in its own slot when the core logic is in reset (not
ready, which takes precedence) or when an access is outstanding (busy).
Otherwise it is taken, crosses to ``clk_core`` by a four-phase handshake,
and is performed at the ``clk_core`` edge that Section 4.4 gives. The answer
is sent in the first empty slot once the handshake has returned to idle. A
request sent after this node's answer has arrived therefore finds the
crossing free. A history read waits for a free memory cycle, so its answer
can take a few ``clk_core`` cycles longer.

4.2 Register accesses
---------------------

Reads of every address are always performed. The outcome of a write depends
on the address and on ``SWITCH_PENDING``, as the following table gives.

.. table:: Write outcomes

   ===========================================  ===================  ===================
   Write to                                     Switch not pending   Switch pending
   ===========================================  ===================  ===================
   Staged lane register (offsets 0x00 to 0x0A)  done                 busy, not written
   Coefficient word                             done                 busy, not written
   ``CONTROL`` with bit 0 set                   done or failed       busy
   ``CONTROL`` with bit 0 clear                 done, no effect      done, no effect
   ``LOCK`` with bit 1 or bit 2 set             done, clears LOST    done, clears LOST
                                                or CLIPPED, or both  or CLIPPED, or both
   ``LOCK`` with bits 1 and 2 clear             done, no effect      done, no effect
   Other read-only register or history window   failed               failed
   Unmapped address                             done, ignored        done, ignored
   ===========================================  ===================  ===================

A staged register keeps only its fields (Section 2) and reads them back with
the other bits 0.

4.3 Profile switch
------------------

A write of 1 to ``SWITCH`` checks the staged ``INT_COUNT`` and ``DELAY`` of
both lanes against the commit window of the Koel-REC specification, section
5.4, with ``INT_old`` the active ``INT_COUNT``. If either lane is outside it,
the write is answered failed, ``SWITCH_REFUSED`` is set and nothing else
changes. Otherwise the write is answered done, ``SWITCH_PENDING`` is set and
``SWITCH_REFUSED`` is cleared.

While the switch is pending each lane loads the profile given by its staged
``PROFILE``, and ``B = 2 * DELAY * F`` (mod ``2**32``) is formed from the
staged ``DELAY`` and ``NCO_FREQ`` in nine ``clk_core`` cycles. The switch
commits once both loads and ``B`` are done, and no earlier than the Q word of
run cycle ``q + 1092``, where run cycle ``q`` holds the previous commit's Q
word. The first commit after a core reset may come at once. The commit
copies every staged setting and ``B`` into the active set, clears
``SWITCH_PENDING`` and adds one to ``COMMIT_COUNT``. ``PROFILE`` has no
active copy. A request that meets the commit in the same ``clk_core`` cycle
sees the switch still pending.

4.4 Timing against the sample stream
------------------------------------

Ring accesses go on while the ADC words arrive, and each one takes effect at
a known ``clk_core`` edge. The node takes a request at the ``clk_ring``
edge after it arrives and raises it to the core at the next ``clk_ring``
edge (edge ``R``). Counting the first rising ``clk_core`` edge after ``R``
as edge 1, the core performs the access at edge 4 (edge ``E``). ``TAPS`` is
the crossover FIR length, which is 24 in this block and can be 8 to 32
(Koel-REC Specification, section 1). The outcomes relative to ``E`` are
given in the following table.

.. table:: Accesses relative to the edge E

   ====================================  ==============================================================
   Access                                Outcome
   ====================================  ==============================================================
   Register read                         The value held just before ``E``, with a pending ``LOST``
                                         (Section 2.1)
   Staged register or ``CONTROL`` write  Takes effect at ``E``
   ``LOCK`` write                        Clears ``LOST`` or ``CLIPPED`` at ``E``, unless a fall or a
                                         saturation meets it (Sections 2.1 and 2.2)
   Switch accepted                       May commit from the Q word taken at edge
                                         ``E`` + max(``TAPS``/2 + 5, 11) on (``E`` + 17 at 24 taps)
   Coefficient word access               Memory cycle at ``E`` + 2
   History read                          Memory cycle at ``E`` + 2, or ``E`` + 3 when a dump of the
                                         same lane writes at ``E`` + 2
   ====================================  ==============================================================

A read at the edge where a status register changes therefore returns the
old value. This holds for ``STATUS`` and ``COMMIT_COUNT`` at a commit
(Section 4.3), and for ``LOCK``, ``DUMP_COUNT`` and ``CORRECTION``, which
change together at a dump. A dump's status registers change at the edge
``D`` that ends run cycle ``2s + 44``, where ``s`` is the last sample of its
window (its Q word is in the port register in run cycle ``2s + 1``).

A dump writes both history memories of its lane in the first run cycle after
``D``. A history read returns the word that the memory holds at its memory
cycle. A read of the address that a dump is writing therefore returns the
new word when the dump writes at ``E`` + 2 or earlier, and the old word when
it writes at ``E`` + 3 or later.

A switch waits ``TAPS``/2 + 4 cycles after ``E`` (16 at 24 taps) for the
profile load, which reads one coefficient word in each of the ``TAPS``/2
cycles from ``E`` + 1, and for its read pipeline. ``B`` is ready after nine
cycles, which sets the wait at ten cycles for 8 and 10 taps. The commit then
comes at the first Q word that follows these cycles and the commit spacing,
so a switch that the spacing holds back commits at a run cycle that does not
depend on when it was written. At 100 MHz no ring access meets a profile
load, because the next request reaches the core several ``clk_ring`` cycles
after the switch. A coefficient read that met one would wait for the load to
end. Coefficient writes are answered busy while the switch is pending, so a
load always reads the words that stood at the switch.

These counts hold when no edge ``R`` falls inside the setup and hold window
of a ``clk_core`` synchronizer flip-flop, as in a simulation without delays.
In silicon such an edge can move every later edge by one ``clk_core`` cycle,
so firmware must not rely on the exact edge.
