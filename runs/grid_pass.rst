Partition grid between the rails
================================

The freeze-outline build (``freeze_pass.rst``) left the partition's grid breaking the kit's TopVia1 and Metal5 rules 20,731 times and shorting VDD_SW to VSS once, where each rail's via stack to TopMetal1 met a Metal5 stripe's TopVia1 array. The Metal5 stripes now lie in the middle of a row, between two rails' stacks, and the partition was built again from its floorplan with ``make signoff-build NUM_CORES=8`` (commit ``9ee3277``), then the top on its new views.

Grid
----

================= ================================= =================================
Metal5 stripes    Before                            Now
================= ================================= =================================
Width             4.0 um, over a rail               2.0 um, centred on a row
Pitch             30.0 um                           30.24 um (eight rows)
Offset            7.5 um                            1.89 um (half a row)
TopVia1 arrays    5,090 overlapping a stack's       none
================= ================================= =================================

A rail stack's Metal5 landing reaches 0.63 um from the rail's centre, so a stripe centred on the row has 0.26 um to it, over the 0.24 um that the deck asks between wide Metal5 lines. Every bank still has VDD_SW stripes over its VDD! pins. The overlaps were counted on ``pdngen``'s result before the build. The DRC and routing figures below come from sign-off.

Flow
----

============== ==========================================================================
Stage          rbn_core
============== ==========================================================================
Floorplan      1 min, grid inserted without warnings
Placement      13 min to detailed placement
Clock tree     6 min
Global route   10 min, overflow 0, setup +0.080 ns after repair, 8 hold buffers
Detailed route 65 min, 13,622 violations after the first pass, then 0, antenna rounds to 0
ECO, round 1   setup -1.89 to +0.054 ns and hold -0.52 to +0.030 ns on the flow's
               extraction; 47 cells upsized, 147 hold buffers, 439 nets routed again
ECO, round 2   setup -0.33 to +0.079 ns, hold +0.030 ns; 3 cells upsized, 2 hold buffers,
               18 nets routed again; check after it +0.07 ns setup, +0.03 ns hold
============== ==========================================================================

The ECO figures are the flow's extraction with sign-off's scaling, both corners loaded.

First whole run of the partition
--------------------------------

``signoff run signoff/rbn_core.toml -j 7 --record`` ran whole in about 80 minutes. It passed 26 checks and failed two:

::

    FAIL  clocks       21 of 24 items passed, 3127 s
            fail slew/func_on/typ_1p20V_25C: 166.64 ps (at most 150), u_ijtag/u_status_sync/meta[29]$_DFF_PN0_/CLK; 1 of 7699 pins over
    ERROR electrical   0 of 1 items passed, 2459 s
            error run: [[timing.macro_pin]] g_bank*.u_slice.u_bank.u_sram/A_DOUT* matches no macro or pad pin (INSTANCE/PIN)

Both were already in the freeze build's ``--only timing`` run, which was read for its slack alone.

- The bank output pins were named with dots through the hierarchy. The instances are ``g_bank[N].u_slice/u_bank/u_sram``, and the entry now reads ``g_bank*.u_slice/u_bank/u_sram/A_DOUT*``.
- The tree builder put ``u_ijtag/u_status_sync/meta[29]`` on ``clknet_3_4_5_tck``, a trunk net that drives five leaf buffers 1.2 mm from its driver, since every leaf buffer near the register already had eight loads. Its clock pin read 166.6 ps at typical in sign-off and 171.9 ps with the flow's extraction of the final database. Fifteen other registers sit on trunk nets, 38 to 852 um from their drivers, and every other register clock pin read 120 ps or less in that extraction.

``flow/backend/clock_sinks.tcl`` is a new stage after the ECO rounds (``make -f flow/backend.mk sinks-core``). It reads the typical corner with the flow's last extraction, gives each register clock pin over 140 ps a ``sg13g2_buf_4`` beside the register, legalizes only the new cells and routes the two nets again. On this build it found the one pin, moved no other cell, and the reroute ended with 0 violations and 0 antenna faults.

The rest of the first run, on the database before the buffer:

=================== ==============================================================
Check               rbn_core
=================== ==============================================================
lock, design, size, pass
structure, equiv,
rtl, crossings
bench, coverage,    pass (16, 8 and 24 items; coverage 100% of 775 lines and
gatesim             289 branches)
mutants             27 of 30, 17 of 20
placement, grid,    pass
antenna, macros
slack, corners      pass (57 and 15 items): setup +0.073 ns at slow, hold +0.030 ns
                    at fast and +0.034 ns at slow
power               76.59 mW, typical, workload
ir                  VDD_SW 0.67% at ``clkbuf_5_9_1_core_clk_regs``, VSS 0.71% at a
                    hold buffer of bank 7 (limit 1.2%)
routing             6 of 6: 0 shorts, 0 opens, 0 rule violations
drc                 3 of 3, 0 markers in the front end, back end and wells
lvs                 10 of 10, 1,585,500 instances, 47,787 nets, 275 ports compared
=================== ==============================================================

The drop rose from 0.54% and 0.59% with the narrower stripes.

Second whole run of the partition
---------------------------------

The partition was run whole again after the clock pin buffer (``signoff run signoff/rbn_core.toml -j 7 --record``), beside the top's flow and its ``--only`` run. Clocks now pass (24 of 24), and with the bank pins named right the electrical check runs, and finds 15 pins over Liberty's limits at slow in every mode:

::

    FAIL  electrical   22 of 28 items passed, 3024 s
            fail slew/func_on/slow_1p08V_125C: 13 pins over; worst g_geometry[0].u_geometry/place19117/A 2.723 ns (at most 2.507), g_geometry[0].u_geometry/place19116/A 2.722 ns (at most 2.507)
            fail capacitance/func_on/slow_1p08V_125C: 2 pins over; worst u_regs/_05690_/Y 321.4 fF (at most 300), u_regs/_10445_/Y 304.5 fF (at most 300)

The flat script counted 13 slew and 2 capacitance misses at slow as well. The flow repairs slew and capacitance last at global route, on estimated wires, and the ECO rounds repair only timing on the extracted ones, so nothing caught these after routing. The next step is a slew and capacitance repair in the ECO round, on the scaled extraction, by sizing where it can. The top's flow already keeps 15% clear of both limits.

Every other check passed:

=================== ==============================================================
Check               rbn_core, second run
=================== ==============================================================
slack, corners      pass (57 and 15 items): setup +0.072 ns at slow in func_on and
                    mbist, +0.110 ns in scan_shift; hold +0.029 ns at fast and
                    +0.035 ns at slow
clocks              pass (24 of 24), worst clock pin slew 89.0 ps at typical
power               76.60 mW, typical, workload
ir                  VDD_SW 0.67%, VSS 0.71% (limit 1.2%)
routing             6 of 6
drc                 3 of 3, 0 markers
lvs                 10 of 10, 1,585,497 instances, 47,788 nets, 275 ports compared
the rest            pass, as in the first run
=================== ==============================================================

The verdict was ``SIGNOFF FAIL rbn_core (not signed off): 27 passed; failed: electrical``, and the run wrote its figures to ``runs/signoff.csv``.

Top
---

The top was built again on the partition's views after the clock pin buffer (``make place-top``, ``make -f flow/backend.mk top``, 23 minutes). ``signoff run signoff/triglav_rbn.toml --only layout,timing -j 5`` passed every check it ran: placement, antenna, routing (6 of 6), grid (9 of 9), macros, power (6.89 mW in the shell), parasitics, corners, electrical (37 of 37), slack (78 of 78), drop, clocks (44 of 44), constrained, exceptions and sdc.

=========== ============ ============ ============ ============
Mode        Setup slow   Setup fast   Hold slow    Hold fast
=========== ============ ============ ============ ============
func_on     +0.227       +3.835       +0.376       +0.018
func_off    +0.227       +3.835       +0.376       +0.125
scan_shift  +3.689       +9.251       +0.376       +0.018
mbist       +0.227       +3.835       +0.376       +0.018
=========== ============ ============ ============ ============

Drop at the top is 0.30% on VDD and 0.25% on VSS (limit 0.4%). The top's decks and a whole run were left for a run with the machine to itself, since the extra-rule decks of the freeze build, started beside the partition's flow, reached 17 and 20 GB each and were stopped before memory ran out.

Own checks
----------

On the final databases (the partition after the clock pin buffer, the top built on it):

- ``make check-layout``: utilization PASS, 52.14% (top cells 95,297.7 um2 in 5,695, partition cells 926,595.9 um2 in 47,291, SRAMs 5,899,603.4 um2, over 13,274,596.7 um2); pin sides PASS, 0 of 561 off their edge; clamps PASS, 128 outputs to 128 gates.
- ``make scan-flush``: PASS, 8,286 flops through the top's chains in 1,041 shifts.
- ``make power-sim``: PASS, 128 clamp gates, the bypass equal with VDD_SW off (768 beats), the first view after power-up equal to the model (1,536 beats).
- ``make flat-timing FLAT_TOP_OUT=build/signoff_top_timing``: PASS in every mode, setup +0.072 ns at slow, hold +0.029 ns at fast. The script also prints Liberty limit misses of the flat netlist at slow (2 capacitance, 13 slew and 22 fanout, besides 768 on the banks' ``A_DOUT``), which it does not judge.

Stricter antenna deck
---------------------

Sign-off's antenna check and the kit's ``antenna.drc`` count a protection diode on a net even where only a higher metal joins it to the gate. A copy of the deck made at run time counts a diode only once the metal below it joins the gate:

::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=triglav_rbn -rd report=top.lyrdb -rd threads=1

On the top's GDS of this build, taken before the clock pin buffer, it ran 51 minutes in 5.9 GB and reported two nets, both inside the partition and none at its edge:

===================================== =============== ====================
Gate pins, in the partition (um)      Worst ratio     Layer that adds most
===================================== =============== ====================
(103.54, 246.29) and (104.43, 247.76) 202.1           Metal2 (199.7)
(5697.77, 1074.24) and (5698.03,      200.3           Metal3 (198.7)
1075.97)
===================================== =============== ====================

The freeze-outline build gave 202.1 on the first net too, and 200.7 on another. The kit's limit is 200, and neither net has a diode below the metal that breaks it.
