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
   West    ``clk_core``         in   1                Sample clock, 1.40 GHz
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
history memory is answered failed.

.. table:: Global registers (base 0x000)

   ======  ================  ====  ===========  =================================================
   Offset  Name              Mode  Reset        Fields
   ======  ================  ====  ===========  =================================================
   0x00    ``ID``            RO    0x4B520001   Block identifier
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
   0x10    ``LOCK``           RO      0           Bit 0, lock status
   0x11    ``DUMP_COUNT``     RO      0           Bits 15:0, dumps since reset; bits 7:0 are the
                                                  next history address
   0x12    ``CORRECTION``     RO      0           Newest loop correction ``c``
   ======  =================  ======  ==========  ================================================

.. table:: Memory windows (lane 0 base 0x400, lane 1 base 0x800)

   ===============  ======  ===============================================
   Offset           Mode    Contents
   ===============  ======  ===============================================
   0x000 to 0x0FF   RW      Coefficient profiles, profile ``p`` at
                            ``16p``, ``h[k]`` in bits 15:0 of word ``16p + k``
   0x100 to 0x1FF   RO      Pilot 0 history
   0x200 to 0x2FF   RO      Pilot 1 history
   ===============  ======  ===============================================
