Antennas on the stream and diodes at the SRAMs
==============================================

Sign-off's antenna check reads ``check_antennas`` on the routed database,
which sees neither the metal nor the gates inside the SRAMs and counts a
driver's diffusion on a net wherever the driver joins it. Read on the
stream, with the SRAMs' own layouts and with a driver or diode protecting a
gate only from the metal that joins them, release 1.2's flow left SRAM
inputs over the kit's cumulative ratio of 200. This record gives the check
that shows it (``make antenna-gds``), the two flow changes that followed,
and the runs.

The check
---------

``antenna-gds`` writes the kit's antenna deck into its folder with four
changes, each of which must have applied: the diode flag of rules Ant.e and
Ant.f is never set, every layer's ratio is evaluated with the diffusion
that the metal up to that layer joins, and a layer's ratio is zero when that
diffusion is over 0.16 um2. It runs the deck on ``final.gds`` and names the
instance of every marked gate from ``final.def``. It takes about seven
minutes on the block. ``antenna-gds-bad`` (in ``make check-scripts``, so in
CI) draws three inverters with 120 um2 of Metal2 on their inputs: the one
without a diode and the one whose diode only Metal3 joins fail at 499.0
against 200, and the one whose diode joins on Metal1 passes.

Release 1.2's flow
------------------

The flow of 6eedce0 (release 1.2's, unchanged since) was run from the same
route repair database as the runs below, its antenna stage onwards on four
threads, and checked::

    antenna_gds: u_column_accumulator/bank[1].u_bank/u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist): 2 gates marked, worst Ant.b_Metal4, 230.4 against 200
    antenna_gds: u_field_combiner/u_bank1/hold16035 (sg13g2_dlygate4sd3_1): 2 gates marked, worst Ant.b_Metal3, 202.3 against 200
    antenna_gds: u_shot_interpolator/field_bank[1].u_sram/u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 2 gates marked, worst Ant.b_Metal4, 205.8 against 200
    ANTENNA_GDS FAIL: 26 markers on 3 instances

``check_antennas`` found no violation on the same layout. Release 1.2's own
layout was not rebuilt and checked.

Diodes at the SRAMs (dfb1347, 5bb6b15)
--------------------------------------

The antenna stage now gives each SRAM input, and each gate that an SRAM
output drives, a ``sg13g2_antennanp`` diode beside its pin, places them with
the legaliser and routes their nets again before its ``check_antennas``
rounds, so that the final repair stage times those nets on their routes.
Each diode keeps its pin's name as a property, so a later call adds diodes
only for pins without one: the final repair stage for the loads that its
repairs add, and the ECO after its routed hold step.

First run: ``make finish gds`` of 5bb6b15 from an empty build folder on
eight threads, then ``make signoff`` at e7403b8, which changes the bench
only::

    antenna: 2425 diodes at SRAM pins and their loads, farthest 35.98 um from its pin
    antenna: 2454 instances changed, 1144 nets to route again
    final_repair: 2 diodes at SRAM pins and their loads, farthest 21.04 um from its pin
    eco: 8 diodes at SRAM pins and their loads, farthest 17.64 um from its pin

Both revisions passed sign-off (``SIGNOFF PASS fcc: 30 passed``, ``SIGNOFF
PASS fcc_eco: 31 passed``), and ``antenna-gds`` failed on both on one net::

    antenna_gds: u_field_combiner/u_bank1/u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist): 2 gates marked, worst Ant.b_Metal4, 201.1 against 200
    ANTENNA_GDS FAIL: 8 markers on 1 instances

The marked gate sits 0.4 um in x from A_DIN[47]. The routed DEF of that net
shows the cause: its diode, placed 13 um beside the pin's column, is joined
through a Metal5 jog, and the route to its driver climbs to Metal5 for a
0.96 um jog as well. At the Metal4 step no diffusion is joined, and the
deck's values read 189.5 from Metal4 alone, 11.6 from Metal1 to Metal3.

Antenna rounds on the stream (e44d09f)
--------------------------------------

The final repair stage and the ECO now end with up to three rounds: stream
the layout, run ``antenna-gds``, give the input nearest in x to each marked
gate one more diode beside its pin (the next input, should the mark stay),
and route that net again. A trial on the first run's final repair database,
which gave the three inputs within 3 um of the mark a diode each, cleared it
in one round::

    test: round 0: ANTENNA_GDS FAIL: 8 markers on 1 instances
    test: round 1: ANTENNA_GDS PASS: no marker in 31 categories, 140596 instances placed

Closing run (e44d09f)
---------------------

``make signoff`` at e44d09f in the first run's folder. The stages up to the
antenna stage were reused, since none of their inputs changed; the final
repair stage, finish, stream, views and the ECO layout were built again.
The final repair stage's rounds::

    final_repair: round 0: ANTENNA_GDS FAIL: 8 markers on 1 instances
    final_repair: round 0: final_repair_diode_0 beside u_field_combiner/u_bank1/u_macro/A_DIN[47] on u_field_combiner/net14486
    final_repair: round 1: ANTENNA_GDS PASS: no marker in 31 categories, 140595 instances placed

and the ECO's, on its own layout::

    eco: 8 diodes at SRAM pins and their loads, farthest 17.64 um from its pin
    eco: round 0: ANTENNA_GDS PASS: no marker in 31 categories, 140776 instances placed

The run took 1 h 32 min and exited 2, for the listed clock-skew miss only.
Summary (build/signoff/summary.txt)::

    step                   result
    flow                   PASS
    signoff                PASS
    scan-shift             PASS
    clock-skew             FAIL
    xcheck                 PASS
    check-async-pins       PASS
    check-floorplan        PASS
    utilization            PASS
    check-supply-sources   PASS
    check-pin-order        PASS
    antenna-gds            PASS
    eco-revision           FAIL
    SIGNOFF PASS fcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

and for the ECO revision (build/signoff/eco/summary.txt)::

    step                   result
    eco-layout             PASS
    xcheck                 PASS
    check-async-pins       PASS
    signoff                PASS
    eco-count              PASS
    scan-shift             PASS
    clock-skew             FAIL
    views                  PASS
    check-pin-order        PASS
    antenna-gds            PASS
    SIGNOFF PASS fcc_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (3960d18)
     - First run (5bb6b15)
     - Closing run (e44d09f)
   * - ``antenna-gds``, base
     - not run (release 1.2's flow on this route repair database: 3 gates' nets, worst 230.4)
     - 1 net, 201.1 against 200
     - pass
   * - Diodes at the SRAMs (base)
     - 0
     - 2,427
     - 2,428
   * - Setup slack at slow, base (sign-off)
     - +0.294 ns
     - +0.312 ns
     - +0.312 ns
   * - Hold slack at fast, base (sign-off)
     - +0.047 ns
     - +0.047 ns
     - +0.047 ns
   * - Power on the workload, base
     - 44.06 mW
     - 44.09 mW
     - 44.09 mW
   * - Placed cells, utilisation, base
     - 44,377, 56.66%
     - 46,809, 57.16%
     - 46,810, 57.16%
   * - IR drop VSS / VDD, base
     - 0.132% / 0.183%
     - 0.133% / 0.182%
     - 0.133% / 0.182%
   * - ``antenna-gds``, ECO
     - not run
     - 1 net, 201.1 against 200 (the base's)
     - pass
   * - Setup / hold slack, ECO (sign-off)
     - +0.212 / +0.047 ns
     - +0.207 / +0.048 ns
     - +0.205 / +0.047 ns
   * - ECO cells: frozen goal, ``eco-count`` added
     - 269, 279
     - 269, 294
     - 269, 293
   * - Power on the workload, ECO
     - 44.16 mW
     - 44.19 mW
     - 44.19 mW

Not checked: the deck reads the SRAMs' layouts as the kit gives them, so a
gate inside an SRAM whose own wires are drawn differently from the kit's
would be judged on the kit's. The rounds take the input nearest in x to a
mark inside an SRAM, which picked the right pin here (the mark left after
one round); a mark whose gate lies farther from its pin could take another
input first. The timing of a net routed again in a round is signed off but
not repaired in the round itself.
