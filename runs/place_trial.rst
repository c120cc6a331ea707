Trial placement of both levels
==============================

Both levels were taken through global and detailed placement at 90 MHz with scan flops, the core clock gate, the late-branch bank registers not yet built (ideal clocks), 5% OCV derates and the setup uncertainties of the specification, by ``make place-core`` and ``make place-top`` with ``LANES`` = 1. Timing is the flow's own report after detailed placement (``flow/scripts/report_place.tcl``) at the slow corner.

rbn_core
--------

::

    clock          wns_ns     tns_ns    failing
    core_clk       -0.216     -0.993          9
    tck             8.414      0.000          0
    A_DOUT to register: median 22.0 um, worst 53.2 um over 768 pins
    Utilization: 56.2% of the core area, cells and macros
    Total          3943362        551211           13.98%             0 /  0 /  0

The nine failing endpoints are all in one group: the register bus inputs (``reg_addr``, ``reg_write``) into the table registers of ``u_regs``, under the 6.0 ns bound that the partition's constraints put on the register bus inside the core. The worst path decodes ``reg_addr[1]`` through a ``nor3_1`` that drives 8 loads with a 1.8 ns slew, then two chains of ``buf_1`` placement buffers. The bound is ours: the request synchronizer takes two ``core_clk`` cycles before the decoded write is used, so the 6.0 ns leaves more than half the handshake's time to the shell. No register-to-register path on ``core_clk`` fails. The decode is left for the timing repair after the clock tree, where the ``nor3_1`` and the ``buf_1`` chains are the first cells that repair upsizes.

The bank read registers sit 22 um (median) from the SRAM's ``A_DOUT`` pins, which leaves the read path (9.0 ns clock-to-output at the slow corner) about 1.0 ns of slack at placement. Global routing estimates no overflow on any layer, with Metal3 the busiest at 27%.

triglav_rbn
-----------

::

    clock          wns_ns     tns_ns    failing
    core_clk        2.216      0.000          0
    hclk            2.921      0.000          0
    tck            10.257      0.000          0
    Utilization: 94.9% of the core area, cells and macros

The top is timed against a Liberty view of the placed ``rbn_core``, so its slack leaves out the paths inside the partition. Its 94.9% counts the partition as one macro. With the partition's own cells the whole design is (782,493 + 70,328 + 5,899,603) um2 of cells and SRAMs in the top's core, about 53%.

What was not checked
--------------------

- Hold: no clock tree yet, so hold is not reported.
- The partition's view for the top comes from its placed database with ideal clocks, so the top's port timing to the core will move once the core has its tree.
