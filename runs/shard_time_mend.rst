Shard time mend
===============

The RTL of ``f767fb1`` mends four faults that lost samples or exported false ones with legal input (rows R58 to R61 of :doc:`../doc/design_review`), and a review of the mend gave R63 to R71.
Both levels were built again from synthesis at eight threads, and the runs below decided the partition's floorplan and clock.
The top's RTL did not change.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.2
     - ``f767fb1``
   * - cells
     - 57,266
     - 67,995
   * - registers
     - 20,753
     - 21,675
   * - cell area with the SRAMs (um2)
     - 23,442
     - 24,668

Most of the growth is the invalidation places and the compares against earlier probes in each of the 20 table stages, and the step tests at each queue input.

Runs
----

1. Sized from 63% starting utilization, as before, the partition grew to a 214.92 um die, above the outline of RTL freeze (``die_area_um2`` at most 44,400).
   It met setup by only 0.70 ps in the flow, on SRAM write data padded with hold buffers, and the top's placement stopped at once, because a tap of the larger partition's rows stood in the channel crossing.
   The core now keeps the 208.44 um side of RTL freeze (``CORE_SIDE``), at 65.3% starting utilization (R70).
2. In that core the partition met +16.2 ps setup and +6.7 ps hold in the flow, but its tree came out shallower: 302.8 ps mean port-register insertion at SS as routed, against 323.9 ps in release 1.2.
   The top's tree builder placed the partitions' clock pins almost where it had before (192 ps against 195 ps at the tree stage), so after routing the partitions' registers lay at 526 ps and the register-bus stations up to 578 ps, and the top's ECO ended 25 ps short:

   .. code-block:: text

      Startpoint: g_csr[0].u_request_station.data_q[37]$_DFF_P_
      Endpoint: u_partition_0 (rising edge-triggered flip-flop clocked by clk)
         576.68 ^ clkbuf_leaf_170_clk/Y (BUFx4_ASAP7_75t_L)
         949.21 v u_partition_0/csr_addr[5] (rtt_partition)
         857.66 ^ u_partition_0/clk (rtt_partition)
          66.59  924.25   library setup time
         -24.96   slack (VIOLATED)

   Three of the ECO's five delay buffers went on one branch below the root, where they added 103 ps against the 60 ps that the balancing counts (rows R35 to R37), and that branch holds the stations.
3. A step in the top's ECO that would delay each partition's clock pin to the mean of the top's registers beside the partitions was tried and taken back: those registers averaged 509.1 ps, before the partitions' 526 ps, so it added nothing, and the late stations lay above the mean.
4. The partition's clock tree stage now delays the root by whole buffers to a mean register insertion of 372 ps on the stage's estimated wires, that of release 1.2's partition (340.3 ps without it): one BUFx4, and 329.2 ps as routed (R71).
   With that partition the top's ECO closed.
5. On that layout ``flow/check_places.py`` failed at the top: the repairs had pushed a sized station register, ``u_crossbar.g_lane[0].u_station_2.data_q[141]``, 3.942 um from its place (R53).
   Legalizing the sized registers right after sizing still moved it 0.97 um, so at ``9cc4a1d`` a station register that the wider cell would move more than 0.5 um keeps its cell and place: 17 of 18 stay sized, and the check passes on both levels.
   The partition's layout did not change.

Figures
-------

The partition's layout is the same at ``e3229a5`` and ``9cc4a1d``, and the top's differs only by the ECO's handling of the sized station registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtt_partition``
     - ``rtt_top`` at ``e3229a5``
     - ``rtt_top`` at ``9cc4a1d``
   * - flow setup at SS, ``reports/6_final.rpt`` (ps)
     - +16.0
     - +1.24
     - +0.82
   * - flow hold at FF (ps)
     - +7.0
     - +0.75
     - +0.67
   * - router violations after the ECO
     - 0
     - 0 (420 before it)
     - 0
   * - design area (um2)
     - 28,286
     - 196,192
     - 196,190
   * - sign-off command
     - SIGNOFF PASS, 28 checks, setup +18.2 ps, hold +6.9 ps, 84.8 mW
     - ``slack``, ``clocks``, ``electrical`` run alone: pass, setup +3.1 ps, hold +8.2 ps
     - every check but the function checks, ``drc`` and ``routing`` run alone (see below): setup +0.4 ps
   * - flat timing, setup at SS in ``func``
     -
     - +3.2 ps
     - met, 0.0 ps to a tenth of a ps
   * - flat timing, hold at FF in both modes
     -
     - +4.8 ps
     - +6.9 ps
   * - boundary registers' mean at SS and FF, all within 30 ps
     -
     - 605.5 and 389.2 ps
     - 606.9 and 390.6 ps
   * - scan shift simulation
     - 8 of 8 chains
     - 40 of 40 chains
     - not run again

The partition's sign-off is one run of ``signoff run --record`` in the working tree's build, not from a clean checkout; its figures are in ``runs/signoff.csv``.
The flat runs time each top layout with the partition's sign-off parasitics and the top's from the checks run alone on that layout.
The top's boundary registers now sit about 49 ps later at SS than in release 1.2 (557.5 ps), because its tree came out deeper with the delayed partitions, and the register bus into the partitions holds the flat setup margin:

.. code-block:: text

   pass: setup WNS at SS in func: 0.0 ps
   u_partition_3 1022 inputs: worst setup slack 0.0 ps from g_csr[3].u_request_station.data_q[33]$_DFF_P_/QN to u_partition_3/csr_addr_q[1]$_DFF_P_/D
   pass: boundary registers within 30.0 ps of their mean arrival 606.9 ps at SS
   pass: hold WNS at FF in func: 6.9 ps
   pass: boundary registers within 30.0 ps of their mean arrival 390.6 ps at FF

Hand-off constraints
--------------------

``make handoff`` wrote each level's SDC files without the built tree, so every port delay counted from the ideal edge at the clock pin (R62).
Read back into the timer with the routed release 1.2 layout, propagated clocks and the sign-off parasitics, the old files and those of ``6d779ad`` gave these worst port slacks, against the same constraints read as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Level, corner, check (ps)
     - Old file
     - As sign-off reads them
     - ``6d779ad``
   * - top SS, sample output setup
     - -393.2
     - +202.4
     - +200.4
   * - top FF, input hold
     - -321.5
     - +6.4
     - +7.1
   * - top SS, all setup
     - -440.3
     - +0.8
     - +0.8
   * - partition SS, all setup
     - -109.0
     - +22.3
     - +22.3
   * - partition FF, all hold
     - -172.4
     - +8.9
     - +8.9

The new files count from ``u_regs.csr_req_q[1]`` at the top and ``u_shard.in_record_q[565]`` in the partition, within 0.4 ps of the mean register arrival at SS and FF.
``make handoff`` itself did not run end to end on that layout, since its build was rebuilt at another thread count during the check; the files were written by ``flow/handoff.sh``, the target's own recipe.

Every layout above was built at eight threads. Built again at four threads, as CI builds it, the partition's figures are the same, but the top's final report reads setup +4.6 ps and hold -11.5 ps at FF, on ``reg_wdata`` into ``u_regs.wdata_q``, whose budget counts from a reference register clocked 65 ps before that register; its ECO had read +2.0 ps. That miss stands in ``signoff/pending``.

What was not run on the top's layout of ``9cc4a1d``: the whole sign-off command, so the top is not signed off, its ``drc`` and ``routing``, and the scan shift.
