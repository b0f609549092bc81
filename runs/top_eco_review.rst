ECO fixes from the review of the slow-register step
===================================================

The review of ``6ee6930`` (rows R35 to R37 and R45 to R51 of :doc:`../doc/design_review`) found gaps in the top's ECO that the signed-off layout of release 1.1 did not show.
A freed station register could be sized and moved again by a later round, a copied clock parent's net had no non-default rule, the register sizing ignored the don't-use list, and the clock-delay buffers were counted at 20 ps each where they measure about twice that.
This record gives the changes, what each did to the top's ECO, and the one that was taken back.
Each layout was built from the routed database of release 1.1, with the same partition, whose final DEF stayed the same byte for byte.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Rows
   * - ``9324649``
     - The balancing reports when no partition means are given, and the late-leaf step names a leaf whose parent is a clock gate. The register sizing skips a larger cell on the level's don't-use list. ``ECO_REGISTER_SLACK`` has a value and reason of its own.
     - R45, R49, R51
   * - ``aabc8c6``
     - Each clock-delay buffer is put in alone, the branch is timed again, and the buffer is taken back unless the branch's mean comes nearer the target with every register within the skew limit. The sized station registers stand ``FIRM`` again after the first detailed placement. A copied clock parent's net takes the rule of the parent's net.
     - R35, R36, R37, R46, R47
   * - ``51024e8``
     - The in-place timing of delay buffers is taken back, and the other two changes of ``aabc8c6`` stay.
     - R35, R36, R37 open again
   * - ``8884a1f``
     - The ECO's repair rounds aim at 5 ps of setup slack in place of 0 ps.
     -
   * - ``8b3c12e``
     - The late-leaf step names a fast leaf without a parent and, at its end, every leaf still late. The sizing reads the library's don't-use mark. Comments are shorter.
     - R53 to R57
   * - ``8e739e8``
     - The balancing aims at the partitions' registers at their pin slew (8.1 ps later than before) and times each buffer in place, trying no branch that the last buffer's delay shows cannot gain. ``16d0c3d`` takes it back.
     - R34, R35

Results
-------

The figures are the ECO's own, on the flow's extraction at SS for setup and FF for hold, and flat timing on the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Layout
     - Delay buffers kept
     - ECO setup (ps)
     - ECO hold (ps)
     - Flat setup at SS (ps)
     - Flat hold at FF (ps)
   * - release 1.1 (``6ee6930``)
     - 1
     - +0.68
     - +2.89
     - +2.9 (sign-off parasitics)
     - +5.0 (sign-off parasitics)
   * - ``9324649``
     - 1
     - +0.68
     - +2.89
     - the same final DEF as release 1.1
     -
   * - ``aabc8c6``
     - 12, 139 taken back
     - -8.74
     - +2.36
     - -8.8
     - -6.2
   * - ``51024e8``
     - 1
     - -9.62
     - +2.88
     - not run
     - not run
   * - ``8884a1f``
     - 1
     - +0.97
     - +3.01
     - +1.0
     - +6.9
   * - ``8b3c12e``
     - 1
     - +0.97
     - +3.01
     - the same final DEF as ``8884a1f``
     -
   * - ``8e739e8``
     - 6
     - +0.37
     - +2.99
     - +0.3, and 20 boundary registers beyond 30 ps
     - +8.4

The layout of ``9324649`` came out with the same final DEF as release 1.1, so its log lines and settings changed nothing in the layout.
The late-leaf step now names four leaves of the parser's lane 1 station 3, which lie under that station's clock gate with registers up to 2 ps past their limit.

Measured delay buffers
----------------------

A ``BUFx4`` moved its branch's mean by 24 to 27 ps at SS on the ECO's timing (32 ps under the estimator bank 2 operand gate), against the 20 ps counted.
At the east strip's root the branch's mean was 534.3 ps against the target of 545.7 ps, and one buffer would have put it at 562.8 ps, farther from the target than before, with its latest register at 597.8 ps.
The step took that buffer back and went on down the tree, where twelve lower branches with means near 531 ps kept a buffer each.
Most of the east strip stayed about 11 ps before the target.
The ECO sized 16 registers in place of 19, and its rounds then ended at -8.74 ps on ``u_parser.dropped_q[1]`` into ``u_parser.clear_drops_q[21]``, and flat hold missed by 6.2 ps from ``reg_wdata[26]`` into ``u_regs.wdata_q[26]``.
One of the twelve buffers had clocked the register block about 15 ps later at FF (389.4 ps against the ports' reference of 329.8 ps, where release 1.1 had 374.6 against 327.4 ps), and the input's hold padding, set on the top's own timing, did not follow.
Taking a buffer back also removes the routes of the branch's input net, and 139 nets were routed again for nothing.
The rule itself is sound, but it moves the register block's clock, which the port budgets count from, so it needs the port hold margin looked at together with it.
R35 to R37 stay open.

With the target at the partitions' registers as they are clocked (``8e739e8``), the east strip's root kept its buffer (534.3 to 562.8 ps against 553.8 ps), and five leaves under the clock gate of the crossbar's lane 2 west station 3 took one each.
No buffer was taken back, and the ECO met setup by 0.37 ps.
Flat timing at SS then put 20 boundary registers more than 30 ps from their mean, the worst ``u_parser.g_lane[1].u_station_3.data_q[0]`` at 30.5 ps.
These are the registers of the eight leaves under that station's clock gate, which the late-leaf step names as still late on every layout here, because it cannot speed up a leaf whose parent is a clock gate.
On ``8884a1f`` the same registers lie within the limit, and ``16d0c3d`` takes the balancing back.

Station registers and copied parents
------------------------------------

With only the ``FIRM`` station registers and the copied parents' wire rule, the ECO's third round read -8.65 ps.
The routed repair undid its first round, kept a second at -9.54 ps, and ended at -9.62 ps on the same parser path, a logic path of nine gates between two leaves of one parent, whose clocks differ by under 1 ps.
On release 1.1 the same path met by 3.0 ps with other buffers, so the change of three nets and one register had moved the repair's course, not the path's clock.

The ECO's repair rounds aimed at 0 ps on its own extraction, which read a register-bus hop 3.7 ps faster than the sign-off command did on ``76ff6ef`` (:doc:`top_slow_registers`).
With 5 ps of setup margin the rounds ended at -8.28 ps, and the routed repair, which aims at 0 ps, kept its first round at +0.97 ps:

.. code-block:: text

   ECO round 2: setup slack -33.09 ps, hold slack 3.01 ps
   ECO round 3: setup slack -8.28 ps, hold slack 3.01 ps
   routed repair: setup slack -8.26 ps, hold slack 3.01 ps
   worst slack max 0.97
   worst slack min 3.01

The margin moved the end of the rounds by less than 0.4 ps, so what it changed is the start from which the routed repair went on, and it does not give the 5 ps that it asks for.
The worst register-bus hop, ``g_csr[3].u_request_station.data_q[14]`` into ``u_partition_3/csr_wdata[14]``, is left at +1.08 ps, where release 1.1 had +3.79 ps on its worst such hop in the flow and +4.8 ps in sign-off.
Its register is an ``SDFHx1`` with 129 ps of output slew, under the sizing step's 150 ps.

On this layout the one freed crossbar register, ``u_crossbar.g_lane[1].u_station_2.data_q[107]``, stayed ``SDFHx2`` and moved 54 nm, where release 1.1 took it to ``SDFHx4`` ten rows away.
The other 5,643 station registers kept their places.
The three copied parents' nets carry the tree's rule (``CTS_NDR_0``), like the nets beside them.
Flat timing on the flow's parasitics met in both modes, with every boundary register within 30 ps of its mean (pair skews from -35.1 to +27.0 ps at SS and -26.9 to +29.6 ps at FF, the mean arrivals at 561.4 and 354.0 ps).

Not checked
-----------

The layouts of ``aabc8c6``, ``51024e8`` and ``8e739e8`` had no sign-off run, and flat timing was not run on ``51024e8``.
The figures of ``51024e8`` were read from its ECO log before the next build replaced it.
The figures of ``8884a1f`` above come from the flow. Its sign-off is in :doc:`release_1_2`.
