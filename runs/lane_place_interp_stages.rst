Lane placement after the interpolator stages
============================================

Two placements of ``ppu_lane`` at ``CHANNELS_PER_CYCLE`` 4 were timed at the slow corner in ``func`` with placement parasitics and ideal clocks, 5% derates and 30 ps of setup uncertainty. The first used the RTL of commit 2ddfe7e, the second that of commit 750c57b, in which the interpolator's channel select and its features end at registers.

.. code-block:: text

   commit 2ddfe7e:  tns max -8485.49   wns max -171.20   (u_interp 70 endpoints, u_result 27)
   commit 750c57b:  tns max 0.00       worst slack max 35.1
                    u_project.s4_r0[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  881.21  846.14   35.08 (MET)

.. list-table::
   :header-rows: 1

   * - commit
     - cells at synthesis
     - cell and macro area (um2)
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - 2ddfe7e
     - 47,918
     - 20,975
     - 48%
     - -171
     - -8,485
   * - 750c57b
     - 47,267
     - 20,744
     - 48%
     - +35
     - 0

Cause: the interpolator's group counter fanned out to every channel select, and the select and the horizontal sum shared one stage. A second path ran from the vertical sum straight into the result's port register. Fix: a select stage and a feature register, two cycles more of interpolator latency, which the 8-cycle paint loop hides. The worst paths are now in the projector's seed and Newton stages, with 35 ps to spare.

Not judged here: hold (the clock tree is not built), the ``shift`` mode and the fast corner. These runs were made with the project's flow settings in a scratch work folder, four threads.
