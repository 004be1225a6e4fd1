Top IR drop
===========

The first full ``signoff run`` of the routed top (commit 993baea flow, routed database of that commit) failed ``ir``:

.. code-block:: text

   FAIL  ir    fail drop/VDD: 2.1267 % (at most 2), 14.9 mV at u_lane4 (903.984, 95.04)
               fail drop/VSS: 2.1436 % (at most 2), 15 mV at u_lane3 (903.792, 314.323)
               note: static, with ideal supplies: VDD over its 48 pin shapes on M9; VSS over its 48 pin shapes on M9

The eight worst points are the eight lanes (each drawing 51.1 mW, the power of the lane's own sign-off run), reported at their centres; the worst standard cell of the top sat at 7.6 mV. Sign-off reads every upper metal at about 0.4 ohm a square (M6 0.38, M7 to M9 0.401).

Trials
------

A script outside the repository read the top's floorplan (``2_3_floorplan_tapcell.odb``, lanes placed), kept only the eight lanes, built the grid from a variant of ``flow/scripts/top_pdn.tcl``, set sign-off's layer resistances and the lanes' 51.1 mW each, made the M9 straps of VDD the sources as sign-off does, and ran ``analyze_power_grid`` on VDD. The unchanged grid gave sign-off's figure, so the lanes alone set the drop.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - as routed: M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 21.6 um
     - 2.13%
   * - M6 at 0.576 um
     - 2.03%
   * - M7 at 1.088 um
     - 1.97%
   * - M6 at 0.576 um and M7 at 1.088 um
     - 1.88%
   * - M8 and M9 at a 10.8 um pitch (1.6 um wide)
     - 1.82%
   * - M8 and M9 at 10.8 um, 2.0 um wide
     - 1.85%
   * - M8 and M9 at 10.8 um and M7 at 1.088 um
     - 1.69%
   * - M8 3.2 um wide
     - refused by pdngen (at most 2.0 um on M8)

M8 and M9 carry no signals, so the top's grid now has its M8 and M9 straps at a 10.8 um pitch (commit 617765a), which costs no routing track; M6 and M7 stay as they were, since the clock tree and the lanes' crossings use them. The margin is 0.18 points on the floorplan; the routed top's own sign-off run gives the figure that counts.
