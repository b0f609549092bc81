Slow-slew registers and a copied clock parent
=============================================

The layout of ``76ff6ef`` (:doc:`top_late_leaves`) left two misses at the top.
The sign-off command's ``slack`` check missed setup by 1.4 ps at one endpoint, and flat timing put two boundary registers up to 32.9 ps from the boundary registers' mean clock arrival, against a limit of 30 ps.
This record finds the cause of both and gives the change of ``6ee6930``.

Before
------

The failing path at SS in ``func``, from the sign-off command's ``timing/func/SS/setup.rpt`` (ns, fF):

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
       18    9.0233    0.0357    0.0567    0.5841 ^ clkbuf_leaf_246_clk/Y (BUFx4_ASAP7_75t_L)
                       0.0357    0.0006    0.5847 ^ g_csr[2].u_request_station.data_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2   12.4330    0.1995    0.1721    0.7568 ^ g_csr[2].u_request_station.data_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1   10.4102    0.0340    0.0551    0.8119 ^ load_slew51264/Y (BUFx6f_ASAP7_75t_L)
        1   27.4097    0.0371    0.0332    0.8451 ^ load_slew52848/Y (BUFx12f_ASAP7_75t_L)
        1   31.6043    0.0416    0.0576    0.9027 ^ load_slew52644/Y (BUFx12f_ASAP7_75t_L)
        1    5.2751    0.0275    0.0480    0.9508 v _34438_/Y (INVx8_ASAP7_75t_L)
                       0.0279    0.0019    0.9527 v u_partition_2/csr_wdata[0] (rtt_partition)
                                           -0.0014   slack (VIOLATED)

The station's ``SDFHx1`` drives 12.4 fF at a slew of 200 ps and takes 172 ps from clock to output.
The ECO's own timing on the flow's parasitics read the same path with +2.3 ps, so neither its repair rounds nor the routed repair touched it.
A query of the flow's final database found 671 registers with an output slew over 100 ps at SS; of the twelve with the least setup slack, eleven were register-bus request stations (``g_csr[K].u_request_station.data_q``), with slews of 110 to 250 ps and 0.8 to 11.5 ps of slack.
The stations' registers stand ``FIRM`` where the station script puts them.

The two late boundary registers, ``u_crossbar.g_lane[0].station_1_record_q[0]`` and ``u_crossbar.g_lane[1].u_station_2.enable_q[0]``, are the only loads of ``clkbuf_leaf_34_clk``.
Flat timing on the flow's parasitics read them at 623.1 ps at SS, behind a parent, ``clkbuf_12_5__f_clk``, that drives eight loads and 52.9 fF at a slew of 67 ps; the leaf took 65.3 ps including its input wire.
Both buffers already had the fast cell (``BUFx12f``), so the late-leaf step passed over them without a line (row R45 of :doc:`../doc/design_review`).

Change
------

``6ee6930`` adds two steps to the top's ECO (``flow/eco.tcl``, ``flow/lib/clock.tcl``):

* Before the first repair round, each register whose output slew at SS is over ``ECO_REGISTER_SLEW`` (150 ps) on a path with less setup slack than ``ECO_REGISTER_SLACK`` (the port-path target, 30 ps) is sized up one step, and a ``FIRM`` one is made ``PLACED`` so that detailed placement can legalize it.
  A first try left the sized registers ``FIRM``; one of them, ``u_crossbar.g_lane[1].u_station_2.data_q[107]``, then overlapped its neighbour, and the routed repair's placement check stopped its round, which it took back.
* Where a late leaf and its parent both have the fast cell, and the parent drives other loads too, the leaf gets a copy of the parent to itself on the parent's input net, legalized beside the parent; a leaf with nothing left to do is reported.

Only the top's configuration sets ``ECO_REGISTER_SLEW``, and the partition's final DEF came out the same as before, byte for byte.

After
-----

The step sized 19 registers, 18 of them request-station flops and one crossbar station register, all from ``SDFHx1`` to ``SDFHx2``.
A later repair round took the crossbar register, ``u_crossbar.g_lane[1].u_station_2.data_q[107]``, on to ``SDFHx4`` and moved it ten rows from the place that the station script gave it (row R46 of :doc:`../doc/design_review`).
The late-leaf step's passes 2 to 4 copied ``clkbuf_12_5__f_clk`` for ``clkbuf_leaf_32_clk``, ``clkbuf_leaf_34_clk`` and ``clkbuf_leaf_35_clk`` in turn.
The ECO's rounds then read -33.07 ps, -10.09 ps and, after the routed repair's first round, +0.675 ps.

The layout was built from the routed database of ``76ff6ef`` at four threads in a second working tree, and judged there by the sign-off command's timing group (``--only timing``, 45 minutes) and by ``make flat-timing`` on those parasitics.
A run of ``make signoff`` on a clean clone at ``6ee6930`` then built it at eight threads, with the same final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``76ff6ef``
     - ``6ee6930``
   * - sign-off setup WNS at SS in ``func`` (ps)
     - -1.4 (1 of 16,489 endpoints)
     - +2.9
   * - sign-off hold WNS at FF, both modes (ps)
     - +3.9
     - +5.4
   * - the top's flow setup and hold (ps)
     - +0.81 and +7.42
     - +0.68 and +7.48
   * - flat setup WNS at SS in ``func`` (ps)
     - +0.8 (flow's parasitics)
     - +2.9 (sign-off's parasitics)
   * - flat hold WNS at FF, both modes (ps)
     - +3.7 (flow's parasitics)
     - +5.0 (sign-off's parasitics)
   * - boundary registers beyond 30 ps at SS and FF
     - 2 and 2, up to 32.9 ps
     - none; the latest lie 28.6 ps (SS) and 27.4 ps (FF) after the mean

The flat mean arrival of the boundary registers is 556.5 ps at SS and 352.3 ps at FF.
The worst setup path is now ``u_parser.clear_drops_q[16]`` into ``u_regs.top_data_q[16]``, a register read across the die through nine repeaters, with +2.9 ps both at the top alone and flat.
The smallest pair skew across a boundary is -32.1 ps at SS, from ``u_parser.g_lane[1].u_station_3.data_q[195]`` to ``u_partition_1/u_lane.in_record_q[195]``, a path with setup slack to spare.

Not done here: the sizing step's limits (150 ps and 30 ps) were set from this one layout's list of registers and not tried at other values, and the copied parents were judged only by the flat skew figures above.
Their nets are routed without the tree's non-default rule (row R47), and the late-leaf step's passes after the first copy read those branches on estimated wires (row R48).
