Interface
=========

This note gives what is seen at the ports and registers of ``triglav_rbn`` and of its partition ``rbn_core``. It is written so that a testbench can be built from it alone. Rates, the pipeline and the floorplan are in the specification.

Clocks and resets
-----------------

=============== ====== ================= =====================================================
Port            Dir    Clock             Function
=============== ====== ================= =====================================================
``core_clk``    in                       90 MHz, streams, bypass and the whole core
``core_rst_n``  in     async assert      reset of every ``core_clk`` register, low active
``hclk``        in                       75 MHz, AHB-Lite, register file, power sequencer
``hresetn``     in     async assert      reset of every ``hclk`` register, low active
``tck``         in                       20 MHz, 1687 network
``ijtag_rst_n`` in     async assert      reset of every ``tck`` register, low active
=============== ====== ================= =====================================================

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock, so the logic leaves reset on the second rising edge after the port rises.

What a reset of one domain alone does:

- ``core_rst_n``: the shell's stream logic and the whole core (its ``core_clk`` logic) are reset. ``s_axis_tready`` and ``m_axis_tvalid`` are 0 while it is low. Beats in the bypass registers are lost. The core loses its geometry tables and leaves rebinning (``CORE_STATUS.ENABLE`` and ``TABLES_VALID`` read 0), and its register bus drops ready, so a core access in progress ends with ERROR. The power state, the shell registers and the 1687 network keep their state. Rebinning can start again only after every table entry has been written again and ``CORE_CTRL.ENABLE`` is set again.
- ``hresetn``: the AHB-Lite slave, the shell registers and the power sequencer are reset. The reset sets the clamps at once, and the core reset and the clock stop follow in the normal power down order. While ``pwr_sw_ack`` is 1, ``pwr_sw_req`` stays 1 through the reset, and after the release the sequencer goes through ``CLAMP`` and ``RELEASE`` (4 ``hclk`` cycles each) and then drops it, as in a normal power down. While ``pwr_sw_ack`` is 0 the domain is off, and ``pwr_sw_req`` falls at once. The output switches to bypass at once (a rebinned view in progress is cut) and bypass traffic goes on without a pause. ``pwr_sw_req`` rises again only after software sets ``CTRL.PWR_ON`` and the synchronized ``pwr_sw_ack`` has been seen low.
- ``ijtag_rst_n``: the shell SIB closes and the core's bank SIBs and test data registers are reset. A march in progress runs to its end, and its result is kept in the engine and captured by the next read of the bank's register.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is 0 while ``core_rst_n`` is low or its synchronizer has not released, ``ahb_hreadyout`` is 1 and no transfer is taken while ``hresetn`` is low, and the 1687 segment shifts only the shell SIB until the core's ``tck`` reset has ended. A transfer whose address phase comes after ``hresetn`` has risen is taken, also in the first cycle. Its data phase has wait states (``ahb_hreadyout`` 0 with OKAY) until the shell registers leave reset at the second ``hclk`` edge after the rise, and is then served as usual.

Input stream
------------

======================= ==== ============================================================
Port                    Dir  Function
======================= ==== ============================================================
``s_axis_tvalid``       in   beat valid
``s_axis_tready``       out  beat accepted when ``tvalid`` and ``tready`` are 1 at a rising edge of ``core_clk``
``s_axis_tdata[63:0]``  in   four 16-bit samples, channel ``4q + k`` in bits ``16k+15:16k``
``s_axis_tuser[15:0]``  in   reading index in 13:0, angular focal position in 14, z focal position in 15
``s_axis_tlast``        in   last beat of a reading
======================= ==== ============================================================

A reading is 24 channels by 64 rows of unsigned 16-bit samples, sent as 384 beats in row order. Beat ``w`` of a reading (counted from 0) holds row ``y = w / 6`` and channel quad ``q = w mod 6``. ``s_axis_tuser`` is read on the first beat of a reading and ignored on the others. The focal position of a reading is ``p = 2 * tuser[15] + tuser[14]``, and a well-formed stream repeats the focal positions 0, 1, 2, 3 with consecutive reading indices (modulo 16384). ``s_axis_tlast`` is 1 on beat 384 and on no other.

Output stream
-------------

======================= ==== ============================================================
Port                    Dir  Function
======================= ==== ============================================================
``m_axis_tvalid``       out  beat valid, held with its data until taken
``m_axis_tready``       in   beat taken when ``tvalid`` and ``tready`` are 1 at a rising edge
``m_axis_tdata[63:0]``  out  four 16-bit samples
``m_axis_tuser[15:0]``  out  bypass: the beat's own ``s_axis_tuser``; rebinning: the view count
``m_axis_tlast``        out  last beat of a reading (bypass) or of a view (rebinning)
======================= ==== ============================================================

Both streams follow AXI4-Stream: ``tvalid`` never waits for ``tready``, and a valid beat holds until taken. There is no combinational path from ``m_axis_tready`` to ``s_axis_tready``.

In bypass every accepted input beat leaves unchanged, with its own ``tuser`` and ``tlast``, in order. With ``m_axis_tready`` held at 1 a beat accepted at rising edge ``t`` is presented with ``m_axis_tvalid`` high before edge ``t + 3`` and taken at that edge, so the latency port to port is 3 cycles, within the 4 that the link framer assumes.

A rebinned view is 48 columns by 128 rows of 16-bit samples, sent as 1,536 beats in raster order: row ``v`` from 0 to 127, and in each row 12 beats of 4 columns, column ``u = 4j + k`` in bits ``16k+15:16k`` of beat ``j``. ``m_axis_tlast`` is 1 on beat 1,536. ``m_axis_tuser`` holds the view count on every beat of a view: 0 for the first view after ``CORE_CTRL.ENABLE`` is set, one more for each following view, modulo 65536.

Source selection
~~~~~~~~~~~~~~~~

The shell routes each input reading either to bypass or to the core, and chooses the source of the output, by these rules:

- The input follows the core's rebinning level (``CORE_STATUS.ENABLE`` as the shell sees it through the clamps). The choice changes only between readings, after a beat with ``s_axis_tlast``.
- While the core is on, the output changes source only between readings (bypass) and views (core). It changes from bypass to core once the last bypass beat has left. It changes from core to bypass once the core has left rebinning and has emitted its last complete view.
- Once the clamps are set (power down, ``hresetn``, or a fall of ``pwr_sw_ack``) the output leaves the core at once. A view cut this way ends without ``m_axis_tlast`` after the beats already in the output register (at most two), and the next beat is the first beat of a bypass reading. If the input was routed to the core, the rest of the current reading up to its ``s_axis_tlast`` is accepted and discarded, and the next reading goes to bypass.
- While rebinning is being left, input readings that go to bypass wait in the bypass registers until the core's last complete view has left. The window can hold up to ``(64 - 4 * SPAN) / 4 + 1`` complete views, so ``s_axis_tready`` can be 0 for that many views' output time (about 70 us a view with one lane).

Rebinning
~~~~~~~~~

The core counts the readings that it has accepted since rebinning was entered (``n`` from 0). It discards readings until the first with focal position 0, which becomes reading 0. View ``V`` has its base at reading ``B = 4V`` and uses readings ``B`` to ``B + 4 * SPAN - 1``, where ``SPAN`` is ``CORE_CTRL.SPAN``. Output sample ``(u, v)`` of a view is computed from the tables as follows (all integer arithmetic):

- focal position ``p = (u mod 2) + 2 * (v mod 2)``, row ``y = v / 2``
- view position ``m = min(VIEW_OFF[u] + FOCAL_VIEW[p], 256 * (SPAN - 1) - 1)``, ``mi = m / 256``, ``wv = m mod 256``
- readings ``n0 = B + 4 * mi + p`` and ``n1 = n0 + 4``
- channel position ``c = min(max(CHAN_POS[u] + FOCAL_CHAN[p], 0), 5887)``, ``c0 = c / 256``, ``wc = c mod 256``, and ``c1 = c0 + 1``
- with ``S(n, c)`` the sample of reading ``n``, channel ``c`` and row ``y``:

  - ``a0 = S(n0, c0) * (256 - wc) + S(n0, c1) * wc``
  - ``a1 = S(n1, c0) * (256 - wc) + S(n1, c1) * wc``
  - ``out = (a0 * (256 - wv) + a1 * wv + 32768) / 65536``

The weights are convex, so ``out`` never exceeds 65535 and no saturation is needed. 5887 is ``22 * 256 + 255``, the largest position whose right neighbour is still channel 23.

A view starts only when all its readings have been accepted, and the core stops accepting readings (``s_axis_tready`` 0) before it would overwrite a reading that a view not yet finished still needs. With ``SPAN`` at most 15 a view needs at most 60 readings, so the 64-reading window always leaves one focal cycle of room for the next readings.

Malformed readings
~~~~~~~~~~~~~~~~~~

A reading is malformed when its first beat has a reading index other than the last accepted index plus one, or a focal position other than the one that follows the last accepted reading's, or when ``s_axis_tlast`` comes before beat 384 or not on beat 384. The core accepts the rest of a malformed reading up to its ``s_axis_tlast`` and discards it, sets the matching bit of ``CORE_ERROR``, and then restarts the window: every view not yet started is dropped, the views already started are completed, and the next reading with focal position 0 becomes the base of the next view. The view count goes on from where it was. A reading whose first beat fails the index or focal check sets ``INDEX``, ``FOCAL`` or both, and its length is not checked. While the core waits for a base, after ``ENABLE`` or a restart, it checks only the length of a reading of focal position 0. Index and focal position are checked from the base on. In bypass no reading is checked.

Entering and leaving rebinning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``CORE_CTRL.ENABLE`` starts from an empty window: readings older than the first reading routed to the core after the shell has seen the change are never used. Clearing it makes the core complete every view whose readings are all in the window, drop the rest (a reading in progress too, whose error bit stays set if its first beat set one) and go idle (``CORE_STATUS.BUSY`` 0).

AHB-Lite
--------

======================= ==== ================================================================
Port                    Dir  Function
======================= ==== ================================================================
``ahb_hsel``            in   slave select
``ahb_haddr[11:0]``     in   byte address
``ahb_htrans[1:0]``     in   NONSEQ and SEQ start a transfer, IDLE and BUSY do not
``ahb_hwrite``          in   write
``ahb_hsize[2:0]``      in   only 32-bit (2) transfers are supported
``ahb_hwdata[31:0]``    in   write data, in the data phase
``ahb_hready``          in   previous transfer complete
``ahb_hreadyout``       out  this slave's transfer complete
``ahb_hrdata[31:0]``    out  read data
``ahb_hresp``           out  1 on ERROR (two-cycle response)
======================= ==== ================================================================

A transfer other than 32 bits, or one with ``haddr[1:0]`` not 0, gets ERROR and has no effect. Shell registers complete with no wait state. Core registers (``0x800`` to ``0xFFF``) pass through the register bridge and take wait states, typically 8 to 12 ``hclk`` cycles. Unmapped shell addresses read 0 and ignore writes.

Register bridge
~~~~~~~~~~~~~~~

A core access starts only while the core's ready level, synchronized to ``hclk``, is 1. Otherwise it ends with ERROR at once and has no effect. If ready falls while an access is outstanding, the access ends with ERROR as soon as the fall is seen. A write that ended with ERROR never takes effect in the core, also when the core's reset is shorter than the synchronizer: after any reset the core holds ready low until it has seen the request low. ``ERROR.BRIDGE`` is set on every ERROR from the bridge. Size and alignment errors leave ``ERROR.BRIDGE`` unchanged.

Shell registers
~~~~~~~~~~~~~~~

========= =============== ====== ============================================================
Address   Name            Access Fields
========= =============== ====== ============================================================
``0x000`` ``ID``          RO     ``0x52424E01``
``0x004`` ``CTRL``        RW     bit 0 ``PWR_ON``: 1 requests the core on, 0 requests it off. Cleared by the sequencer on a timeout or a power loss
``0x008`` ``STATUS``      RO     bits 2:0 ``STATE`` (sequencer state), bit 4 ``CORE_ON``, bit 5 ``READY`` (core ready, synchronized), bit 6 ``SIB_OPEN``, bit 7 ``ACK`` (``pwr_sw_ack`` synchronized)
``0x00C`` ``ERROR``       W1C    bit 0 ``PWR_LOST``, bit 1 ``PWR_TIMEOUT``, bit 2 ``BRIDGE``, bit 3 ``CORE_LOST``
``0x010`` ``PWR_TIMEOUT`` RW     bits 15:0, ``hclk`` cycles to wait for ``pwr_sw_ack``, reset value ``0xFFFF``
========= =============== ====== ============================================================

Sequencer states (``STATUS.STATE``): 0 ``OFF``, 1 ``REQUEST``, 2 ``CLOCK``, 3 ``RESET``, 4 ``ON``, 5 ``CLAMP``, 6 ``RELEASE``, 7 ``WAIT_ACK_LOW``. ``CORE_ON`` is 1 only in ``ON``. ``ERROR.CORE_LOST`` is set when the core's ready level falls while the sequencer is in ``ON`` (a core reset alone). In ``REQUEST`` the sequencer compares its count of cycles since the request rose with ``PWR_TIMEOUT`` in every cycle. A value written during ``REQUEST`` below the count already reached lets the request stand until the 16-bit count wraps to it.

Core registers
~~~~~~~~~~~~~~

All core registers reset with the core. Writes are taken only while the core is on and out of reset.

=================== ================= ====== ====================================================================
Address             Name              Access Fields
=================== ================= ====== ====================================================================
``0x800``           ``CORE_CTRL``     RW     bit 0 ``ENABLE`` (rebinning), bits 11:8 ``SPAN`` (focal cycles of a view, reset 15)
``0x804``           ``CORE_STATUS``   RO     bit 0 ``ENABLE``, bit 1 ``BUSY``, bit 2 ``TABLES_VALID``, bits 31:16 views emitted since reset
``0x808``           ``CORE_ERROR``    W1C    bit 0 ``LENGTH``, bit 1 ``INDEX``, bit 2 ``FOCAL``, bit 3 ``REFUSED``
``0x810 + 4p``      ``FOCAL[p]``      RW     bits 7:0 ``FOCAL_VIEW`` (unsigned, 1/256 focal cycle), bits 24:16 ``FOCAL_CHAN`` (two's complement, 1/256 channel)
``0x900 + 4u``      ``GEOM[u]``       RW     bits 11:0 ``VIEW_OFF`` (unsigned, 1/256 focal cycle), bits 28:16 ``CHAN_POS`` (unsigned, 1/256 channel)
=================== ================= ====== ====================================================================

``p`` runs from 0 to 3 and ``u`` from 0 to 47. Other core addresses read 0 and ignore writes.

- ``SPAN`` values below 2 act as 2 and read back as written. A write to ``SPAN`` while ``ENABLE`` or ``BUSY`` is 1 leaves it unchanged.
- ``TABLES_VALID`` is 1 once each of the 52 table registers has been written since the core's last reset.
- Setting ``ENABLE`` while ``TABLES_VALID`` is 0 or ``BUSY`` is 1 leaves it at 0 and sets ``CORE_ERROR.REFUSED``.
- Writing ``ENABLE`` 1 while it is 1 changes nothing and sets no error.
- A table write while ``ENABLE`` or ``BUSY`` is 1 is ignored and sets ``CORE_ERROR.REFUSED``.
- ``BUSY`` is 1 while rebinning is enabled, while a view is pending or being emitted, and while a march runs.

Power handshake
---------------

=============== ==== =====================================================================================
Port            Dir  Function
=============== ==== =====================================================================================
``pwr_sw_req``  out  1 asks the board to switch VDD_SW on, 0 to switch it off
``pwr_sw_ack``  in   asynchronous, 1 while VDD_SW is within its range, synchronized to ``hclk``
=============== ==== =====================================================================================

Power up (``CTRL.PWR_ON`` set in ``OFF``): ``pwr_sw_req`` rises only while the synchronized ``pwr_sw_ack`` is 0. The sequencer waits for ``pwr_sw_ack`` (``REQUEST``), enables the core clock (``CLOCK``, 4 cycles), holds the core reset for 17 ``hclk`` cycles (``RESET``), opening the clamps after 16, then releases the core reset and is ``ON``. If ``pwr_sw_ack`` is not seen within ``PWR_TIMEOUT`` cycles, ``pwr_sw_req`` falls, ``ERROR.PWR_TIMEOUT`` is set and the sequencer waits for the acknowledge to be low (``WAIT_ACK_LOW``) before it returns to ``OFF``.

Power down (``CTRL.PWR_ON`` cleared in ``ON``) waits until the core's busy output ``reg_busy`` is 0 and the shell SIB is closed. It then sets the clamps (``CLAMP``), asserts the core reset once the stream clamps are set, stops the clock (``RELEASE``), drops ``pwr_sw_req`` and waits for ``pwr_sw_ack`` to fall (``WAIT_ACK_LOW``).

Clearing ``CTRL.PWR_ON`` in ``REQUEST`` drops ``pwr_sw_req`` and goes to ``WAIT_ACK_LOW``.

If ``pwr_sw_ack`` falls in ``CLOCK``, ``RESET`` or ``ON``, the clamps and then the core reset are applied at once, ``ERROR.PWR_LOST`` is set, ``pwr_sw_req`` falls and the sequencer waits for the acknowledge to be low. The board must drop ``pwr_sw_ack`` at least 1 us before VDD_SW leaves its range.

1687 segment
------------

=============== ==== ====================================================
Port            Dir  Function
=============== ==== ====================================================
``ijtag_sel``   in   segment selected by the TAP's instruction
``ijtag_ce``    in   capture, as Capture-DR
``ijtag_se``    in   shift, as Shift-DR
``ijtag_ue``    in   update, as Update-DR
``ijtag_si``    in   scan in
``ijtag_so``    out  scan out
=============== ==== ====================================================

All registers change on the rising edge of ``tck`` while ``ijtag_sel`` is 1, and ``ijtag_so`` changes only on that edge. The march status crosses from ``core_clk`` through a synchronizer, so a capture shows a change of ``RUNNING``, ``DONE``, ``FAIL`` or ``REFUSED`` within 10 ``tck`` cycles. Capture, shift and update are exclusive. The segment is a chain of segment insertion bits (SIBs). A SIB is one shift bit and an update bit. When its update bit is 1 (open), the segment behind it is inserted ahead of the shift bit, so the path is ``si`` to the segment, the segment to the shift bit, and the shift bit to ``so``. Capture loads a SIB's shift bit with its update bit.

The shell SIB heads the path. Its segment is the core's. The shell holds the shell SIB closed, and ``ijtag_so`` of the core clamped, while the sequencer is not in ``ON`` and until the core's ``tck`` reset has ended. The hold reaches the SIB through a ``tck`` synchronizer and acts only in a cycle without ``ijtag_se``, so a shift is never cut short.

The core's segment is twelve bank SIBs in a row, bank 0 nearest ``si``. Behind bank ``b``'s SIB is its 16-bit test data register (TDR), bit 0 nearest ``si``:

===== ============================================ ============================================
Bits  Update (shifted in)                          Capture (shifted out)
===== ============================================ ============================================
0     ``START``: a rising level starts a march     ``RUNNING``
1     unused                                       ``DONE``
2     unused                                       ``FAIL``
3     unused                                       ``REFUSED``
14:4  unused                                       ``FAIL_ADDR``, first failing address
15    unused                                       0
===== ============================================ ============================================

A march starts when ``START`` rises while rebinning is disabled, no view is pending or being emitted and the bank's own march is not running. Otherwise ``REFUSED`` is set and nothing else happens. A march on another bank does not refuse it. After a core reset a rise counts only once ``START`` has been seen at 0, so a ``START`` left at 1 in the register starts no march. The march is March C- over the bank's 2,048 words on its BIST port at ``core_clk``, with all-zero and all-one words. It clears ``DONE``, ``FAIL`` and ``REFUSED`` when it starts and sets ``DONE`` when it ends. A finished march leaves the window empty, which it is whenever rebinning is disabled.

Test ports
----------

================== ==== ==================================================================
Port               Dir  Function
================== ==== ==================================================================
``test_mode``      in   1 in scan test, overrides the power sequencer's outputs
``scan_en``        in   1 shifts the scan chains
``scan_in[9:0]``   in   chain inputs: 1:0 in the shell, 9:2 in the core
``scan_out[9:0]``  out  chain outputs, same split
================== ==== ==================================================================

With ``test_mode`` 1, ``pwr_sw_req`` stays 1, the clamps are open, the core clock gate is enabled and the core reset follows ``core_rst_n`` alone. The domain must be powered up by the normal sequence before ``test_mode`` rises, and ``hresetn`` must be asserted after ``test_mode`` falls.

rbn_core ports
--------------

The partition's ports carry the same names as the top's where they carry the same signal.

====================================================== ======= ============ ============================================================
Port                                                   Dir     Clock        Function
====================================================== ======= ============ ============================================================
``core_clk``                                           in                   gated core clock from the shell
``core_rst_n``                                         in      async assert ``core_rst_n`` AND the sequencer's core reset
``tck``                                                in
``ijtag_rst_n``                                        in      async assert ``ijtag_rst_n`` AND the sequencer's core reset
``s_axis_*``                                           in, out core_clk     input stream from the shell's input register
``m_axis_*``                                           out, in core_clk     output stream to the clamps and output select
``reg_req``                                            in      hclk         four-phase request, idle 0
``reg_write``                                          in      hclk         held with ``reg_req``
``reg_addr[8:0]``                                      in      hclk         word address within ``0x800`` to ``0xFFF``
``reg_wdata[31:0]``                                    in      hclk         held with ``reg_req``
``reg_ack``                                            out     core_clk     four-phase acknowledge, idle 0
``reg_rdata[31:0]``                                    out     core_clk     held with ``reg_ack``
``reg_ready``                                          out     core_clk     1 while the core takes accesses
``reg_rebin``                                          out     core_clk     ``CORE_STATUS.ENABLE``
``reg_busy``                                           out     core_clk     ``CORE_STATUS.BUSY`` one cycle later, from a register
``ijtag_sel``                                          in      tck          shell SIB open
``ijtag_ce``, ``ijtag_se``, ``ijtag_ue``, ``ijtag_si`` in      tck          as at the top
``ijtag_so``                                           out     tck          end of the core's segment
``test_mode``                                          in
``scan_en``                                            in
``scan_in[7:0]``                                       in                   chains 2 to 9 of the top
``scan_out[7:0]``                                      out                  chains 2 to 9 of the top
====================================================== ======= ============ ============================================================

``reg_busy`` is ``CORE_STATUS.BUSY`` delayed by one ``core_clk`` cycle in a register that the core's ``core_clk`` reset clears. The shell samples it on ``hclk`` for power down and on ``core_clk`` for the return to bypass, so it must never pulse low while the core is busy, as the OR of its terms can while they hand over. Power down and the return to bypass therefore come one ``core_clk`` cycle (11.1 ns) later than ``BUSY`` falls. ``reg_busy`` falls one ``core_clk`` edge after ``rbn_core``'s ``m_axis`` takes the last beat of the last view, which with ``m_axis_tready`` at 1 is the edge at which the top's ``m_axis`` takes it. From there:

- a reading that waits in the bypass path leaves with its first beat 5 ``core_clk`` cycles after that last beat (2 for the shell's synchronizer, 1 for the source select, 2 for the output registers);
- with ``CTRL.PWR_ON`` already cleared and the shell SIB closed, ``pwr_sw_req`` falls at the 11th ``hclk`` edge after that ``core_clk`` edge (2 for the synchronizer, 1 from ``ON`` to ``CLAMP``, 4 in ``CLAMP`` and 4 in ``RELEASE``).

Every core output is an active-high level with 0 as its safe value, and passes through a clamp (``rbn_iso_and``) in the shell. The stream outputs and ``reg_rebin`` are clamped by a ``core_clk`` register, ``reg_ready``, ``reg_ack``, ``reg_rdata``, ``reg_busy`` and ``scan_out`` by the sequencer on ``hclk``, and ``ijtag_so`` by the SIB hold on ``tck``.

Where requests meet
-------------------

================================================== ===================================================================
Case                                               Outcome
================================================== ===================================================================
Read and write of one SRAM word in one cycle       Cannot happen: the writer never writes a slot that a started or pending view needs, and a bank does one access a cycle.
Two taps of one sample on one bank                 Cannot happen with the bank map: the four taps fall on banks ``b``, ``b+1``, ``b+4K`` and ``b+4K+1`` (mod 12), which differ for every ``K`` coprime with 12. The scheduler still grants taps one by one and the lane keeps the taps already read.
Two lanes on one bank in one cycle                 The lane with priority takes it, the other waits a cycle. Priority between lanes rotates every cycle.
Writer and a lane on one bank in one cycle         The writer takes it.
Two taps of one sample on one word                 One read serves both.
AHB access to a core register, core off            ERROR at once, no effect.
AHB access to a core register, core in reset       ERROR at once, or as soon as ready is seen to fall, no effect.
AHB access to a shell register, core off           Served as usual.
``CTRL.PWR_ON`` cleared while rebinning            Power down waits until ``BUSY`` is 0 (software clears ``ENABLE``).
``CTRL.PWR_ON`` cleared with the shell SIB open    Power down waits until the SIB is closed.
March started while rebinning or a view is pending Refused, ``REFUSED`` set in the bank's TDR, banks untouched.
March started while another bank's march runs      The march starts, since each bank has its own engine.
``ENABLE`` set while a march runs                  ``BUSY`` is 1 during a march, the write is refused.
``ENABLE`` cleared in mid-view                     The view completes, later complete views too, the rest are dropped.
``ENABLE`` set in mid-reading                      The input changes to the core after the current reading.
Table write while rebinning                        Ignored, ``REFUSED`` set.
Power loss in mid-view                             Output leaves the core at once, the view is cut without ``tlast``.
================================================== ===================================================================
