Release run of the mended layout
================================

``make signoff NUM_CORES=8`` ran on a clean checkout of ``eabf033`` and took 3 h 12 min, with a peak of 36 GB.
It built both levels from synthesis and ran the sign-off command on each, the hand-off, flat timing, the target checks and the scan shift.
The partition is signed off, and the top is not: its ``slack`` check fails by 2.0 ps in setup and 0.5 ps in hold, and flat timing fails setup by 3.8 ps on the same path.
Every other check of both levels passed, ``drc``, ``lvs``, ``routing`` and ``ir`` of the top among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF PASS, 28 checks; setup +18.2 ps, hold +6.9 ps, 84.8 mW
   * - top sign-off
     - SIGNOFF FAIL: 28 checks pass, ``slack`` fails; setup -2.0 ps at SS, hold -0.5 ps at FF in both modes (4 endpoints), 457.6 mW, static drop 1.59% on VDD and 1.68% on VSS
   * - flat timing
     - setup -3.8 ps at SS in ``func``, met in ``shift``; hold +0.6 ps at FF in both modes; boundary registers within 30 ps of their mean (587.4 ps at SS, 376.4 ps at FF)
   * - hand-off, target checks
     - pass
   * - scan shift
     - 8 of 8 chains in the partition, 40 of 40 at the top

The top's DEF of this run is byte for byte the same as that of a four-thread build of the same commit, so with the tools of this run the thread count no longer changes the layout.
The flow's last report reads setup +4.59 ps and hold -11.51 ps at both thread counts.

Hold on the register port
-------------------------

Sign-off fails hold on ``reg_wdata`` into ``u_regs.wdata_q``:

.. code-block:: text

   Startpoint: reg_wdata[4] (input port clocked by clk)
   Endpoint: u_regs.wdata_q[4]$_DFF_P_
      0.3499 ^ u_parser.g_lane[0].u_station_2.data_q[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.3499 v input external delay
     -0.0005   slack (VIOLATED)

The constraints count each port budget from the register nearest the mean clock arrival, and pick that register when they are read.
The ECO and final stages read them on the routed database before extraction, so the register is picked on estimated wires.
In the final stage it was clocked at 338.2 ps at FF, against 349.9 ps for the register that sign-off picks, and the flow then padded these inputs 11.7 ps short.
Read again after extraction in the same session, the flow's report gives -1.06 ps in place of -11.51 ps.

Reading the constraints again after each extraction, in the ECO and in the final stage, was tried on both levels at four threads and not kept.
The top's ECO then repaired hold to +6.5 ps, but the partition's ECO saw 2.5 ps of hold at its start, where it had seen 6.6 ps, and inserted 398 hold buffers against 124.
One of them went on ``csr_req``, 30.5 ps at SS, and the top's register bus then missed setup by 31.4 ps in the flow.
With both corners loaded, the flow takes one register for both, nearest both means, while sign-off takes the one nearest the mean of each corner, so the partition's port hold was judged against a register that sign-off does not use.

Setup on the register bus
-------------------------

The setup miss is on the register bus from the request stations in the east strip to the partitions' pin corners at the cluster centre:

.. code-block:: text

   Startpoint: g_csr[3].u_request_station.data_q[11]$_DFF_P_
   Endpoint: u_partition_3/csr_wdata[11]
     -0.002019 ns (at least 0); 1 of 16489 endpoints miss

The stations stand about 280 um from the pins they drive.
In flat timing the data takes 548.9 ps from the station's clock pin, where the clock arrives at 636.0 ps (late), to the partition's register: 149.2 ps of clock-to-output for the station's register, which drives 12.5 fF with a 102.8 ps slew, and most of the rest on the wire and its repeaters.
The same path was the worst in flat timing at ``9cc4a1d`` (0.0 ps).

Open
----

Neither miss is mended.
A mend must give the flow the reference register that sign-off takes at each corner, at both levels, and must win setup on the register bus by more than the few ps that the partition's hold padding can move it, for example by placing the request stations nearer the pin corners or clocking them earlier within the 30 ps boundary skew.
The routed picture and ``doc/bus_plan.rst`` come from this run.
