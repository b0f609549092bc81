Register read in the start cycle
================================

Commit ``fd2104c`` moved the register block's address decode and top-register select into the cycle after the request is taken, so that the ``reg_ack`` and ``reg_rdata`` port registers only choose between registered values.
With the flow of commit ``4156ffd`` the top then placed at -194 ps.
The run was repeated here (``make place`` at four threads) and gave the same figures.

.. code-block:: text

   worst slack max -194.38
   worst slack min -6.65
   tns max -4482.74
   u_regs.pending_q[2] -> u_regs.rdata_q[31]   -194.4  logic 212.5  buffers 308.6  wire 227.7  601 um of wire

The forward path still decoded ``pending_q & ~csr_ack`` and selected the partition reply into ``rdata_q`` in one cycle, and ``rdata_q`` was pulled between the register block and its pins.

.. list-table:: Worst path classes
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Cause
   * - register read ``pending_q`` to ``rdata_q``
     - -194
     - select logic, then two long unrepeated spans
   * - parser capture ``parser_valid[1]`` to ``pin_valid_q``
     - -152
     - 267 ps input budget, then 11 buffers to a flop placed 345 um from its pin
   * - sample output ``sample_valid_q`` to ``sample_valid``
     - -116
     - 300 ps output budget, with the flop 377 um from its pin
   * - crossbar last hop to ``shard_in``
     - -75
     - one station net spanning both sides of the centre channel
   * - first sample station
     - -71
     - 181 ps partition clock-to-output, then 353 um
   * - estimator loop
     - -48
     - logic of the loop stage

The register read got a reply register beside the block in RTL (``df369c9``), and the last crossbar station was split into a west and an east copy in RTL.
The port and station paths were closed by placing the stations, from :doc:`top_stations_half_density` on.
Area was 163,936 um2 (67% of the core with the partitions).
