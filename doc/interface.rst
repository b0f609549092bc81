Interface
=========

Ashtabula-RTT takes four IPv4 TCP header slots per cycle from the pipe's parser, matches each acknowledgment against the send time of the data segment that it covers, and exports round-trip-time samples with a smoothed RTT and variance for each of 4,096 flows.
This page gives everything that you can see at the ports and registers of ``rtt_top``, and enough of the behaviour behind them to predict every sample and counter from the records that you drive.
The reference model in ``model/`` follows this page, and the testbench checks the design against it.

Clock and reset
---------------

There is one clock, ``clk``, at 1.5 GHz (666.67 ps) in functional mode and 100 MHz during scan shift.
Every port is sampled and driven on its rising edge.

``rst_n`` is asynchronous and active low.
It is synchronized by two flip-flops and then passes a fixed register tree, so the logic enters and leaves reset a fixed number of cycles after ``rst_n`` changes.
You must hold ``rst_n`` low for at least 8 cycles with ``clk`` running.
Reset clears every register of the block, including every counter, and throws away every record and sample in flight.
There is only one clock domain, so a reset always acts on the whole block.

Number the rising edges of ``clk`` from the moment ``rst_n`` rises: edge 1 is the first edge at which ``rst_n`` is sampled high.
The windows below are exact.

.. list-table:: Reset window
   :header-rows: 1

   * - Edges
     - Parser records
     - Register port
   * - while ``rst_n`` is low, and edges 1 to 5
     - ignored, not counted
     - ``reg_req`` ignored, ``reg_ack`` low
   * - 6 to 261 (table clear, 256 cycles)
     - dropped at the parser stations, so they reach no lane, and counted in ``PARSER_CLEAR_DROPS`` but not in ``PARSER_RECORDS`` or ``LANE_RECORDS``
     - works
   * - 262 onwards
     - processed
     - works

``sample_valid`` and ``reg_ack`` are low while the logic is in reset, from the sixth edge after the one that first samples ``rst_n`` low.
Before the first reset has reached the logic (the first 6 edges with ``rst_n`` low after power-up), the outputs hold whatever the registers powered up with.
The estimator's flow-table clear takes the first 128 cycles of the table clear and writes every row to 0, tags included.

When ``rst_n`` falls, records and requests sampled up to the fifth edge after it is first sampled low may be accepted, and are then lost with the rest of the state.
Their outcome is not defined, and the testbench does not judge it.

Parser input
------------

Each cycle the parser may present one record in each of four slots.
``parser_valid[s]`` marks slot ``s``.
There is no back-pressure: a valid record is always taken.
Slot ``s`` is always handled by lane ``s``.

Every other parser port carries one field of all four slots.
Bit ``4*i + s`` of the port is bit ``i`` of the field in slot ``s``.

.. list-table:: Slot record fields
   :header-rows: 1

   * - Port
     - Width per slot
     - Meaning
   * - ``parser_src_addr``
     - 32
     - IPv4 source address
   * - ``parser_dst_addr``
     - 32
     - IPv4 destination address
   * - ``parser_src_port``
     - 16
     - TCP source port
   * - ``parser_dst_port``
     - 16
     - TCP destination port
   * - ``parser_seq``
     - 32
     - sequence number
   * - ``parser_ack``
     - 32
     - acknowledgment number
   * - ``parser_flags``
     - 9
     - TCP flags: FIN 0, SYN 1, RST 2, PSH 3, ACK 4, URG 5, ECE 6, CWR 7, NS 8
   * - ``parser_payload_len``
     - 16
     - TCP payload length in bytes
   * - ``parser_timestamp``
     - 32
     - arrival time in ns, free running

Inside the block a slot is one 217-bit record with the fields in the order of the table, ``src_addr`` at bits 31:0 and ``timestamp`` at bits 216:185.

Timestamps are expected to follow real time, which advances 2 ns every 3 cycles of ``clk``.
Only the low 24 bits are used, so send times wrap every 2^24 ns (16.78 ms), and every difference of two times on this page is taken modulo 2^24.
Records of different slots may be out of order by up to 4,096 ns (the slot skew), so a record's timestamp may be up to 4,096 ns lower than that of a record taken before it in another slot.
The slots need not step together either, so after a forward step records stamped before it may still be taken on another slot for up to 4,096 ns (6,144 cycles) after the first record stamped after it.
Timestamps that run slow, for example because they are counted from another oscillator, may fall behind a count of 2 ns every 3 cycles by at most 4,000 ns over any interval in which they advance by the timeout, which is 0.40% at the default timeout and 0.048% at the largest (4,000 ns over the timeout plus 4,000 ns).
Timestamps that run fast are followed, and you may step them forward, but note that the shard cannot tell some steps from small ones (see Table flush).

Operations
----------

A record asks for up to two operations.

.. list-table::
   :header-rows: 1

   * - Operation
     - Requested when
     - Key
     - Direction
   * - insert
     - ``payload_len`` is not 0, or SYN or FIN is set
     - expected ACK: ``seq + payload_len + SYN + FIN`` modulo 2^32
     - the record's direction
   * - probe
     - ACK is set
     - ``ack``
     - the opposite of the record's direction

A record that asks for neither is counted in ``LANE_RECORDS`` and then discarded.

The direction comes from ordering the two endpoints.
Endpoint ``{src_addr, src_port}`` and endpoint ``{dst_addr, dst_port}`` are compared as 48-bit unsigned numbers.
If the source is less than or equal to the destination, the direction is 0, the low endpoint is the source and the high endpoint is the destination.
Otherwise the direction is 1 and the roles swap.
Both directions of a connection therefore give the same flow, and the data that an ACK acknowledges was inserted with exactly the direction that the ACK's probe uses.

Hash
----

The hash is the older Jenkins mix, as used for flow lookup in *Real-time network flow feature extraction system design* (Journal of Harbin University of Science and Technology, 2017), section 2.3.
All arithmetic is modulo 2^32, and ``>>`` is a logical shift.

.. code-block:: text

   mix(a, b, c):
     a = (a - b - c) ^ (c >> 13)
     b = (b - c - a) ^ (a << 8)
     c = (c - a - b) ^ (b >> 13)
     a = (a - b - c) ^ (c >> 12)
     b = (b - c - a) ^ (a << 16)
     c = (c - a - b) ^ (b >> 5)
     a = (a - b - c) ^ (c >> 3)
     b = (b - c - a) ^ (a << 10)
     c = (c - a - b) ^ (b >> 15)

The lane mix runs once for each record:

.. code-block:: text

   a = 0x9e3779b9 + low.addr
   b = 0x9e3779b9 + high.addr
   c = {low.port, high.port}          (low.port in bits 31:16)
   mix(a, b, c)

The flow index is ``c[11:0]`` of the result, and its top two bits ``c[11:10]`` choose the shard and the estimator bank.
The row within the bank is ``c[9:0]``.

Each table stage ``k`` finishes the hash of an operation from the lane mix's result:

.. code-block:: text

   a = a + key
   b = b + direction
   c = c + seed[k]
   mix(a, b, c)

.. list-table:: Stage seeds
   :header-rows: 1

   * - Stage
     - 0
     - 1
     - 2
     - 3
     - 4
   * - seed
     - 0x243f6a88
     - 0x85a308d3
     - 0x13198a2e
     - 0x03707344
     - 0xa4093822

The stage address is ``c[9:0]`` of that result, and the signature is ``{b[6:0], a[31:0]}`` (39 bits).

Shards
------

Each shard serves the flows whose index starts with its number.
It completes at most one operation per cycle.

Queues
~~~~~~

A shard keeps one queue of 8 records for each lane.
A record that arrives at the shard in cycle ``t`` can be issued from cycle ``t + 1``.
Each cycle the arbiter grants the first non-empty queue at or after its pointer, in lane order 0 to 3 and round again, and then moves the pointer to the lane after the granted one.
The pointer starts at lane 0 after reset.
A granted record issues one operation.
A record with both requests issues its probe at its first grant and its insert at its second, and leaves its queue at the second.
The arriving record is dropped, and counted in ``QUEUE_DROPS`` of its lane, when its queue would hold more than 8 records after that cycle's issue.
A record that arrives in the same cycle as its queue's head leaves therefore takes the freed place.

Because every record reaches its shard a fixed number of cycles after it is taken at the parser pins, the same for every lane and shard, you can predict every drop from the parser cycle of each record and the cycles in which the shard grants nothing for a table flush or for its starvation guard (see Table flush and Expiry).

A combined record costs two operations.
Four combined records per cycle offer eight operations to four shards, so about half are dropped at full rate.
With single operations spread evenly over the shards, the queue depth of 8 drops about 1 record in 100,000 at 75% of the shards' rate and about 0.1% at 90%, by the model's queue simulation (``model/queue_rate.py``).

Tables
~~~~~~

Each of the shard's ``STAGES`` stages (5 in this design) holds 1,024 entries of 64 bits: a valid bit (bit 63), the signature (bits 62:24) and the send time (bits 23:0).
A stage is four macros of 256 entries, and its address ``256 m + r`` is row ``r`` of macro ``m``.

An insert writes exactly one stage, chosen by a per-shard pointer that starts at stage 0 after reset and moves to the next stage, round again, after every insert.
It writes ``{1, signature, timestamp[23:0]}`` at its address in that stage, replacing whatever was there.

A probe reads its address in every stage.
An entry matches when it is valid, its signature equals the probe's, and its age, ``(timestamp[23:0] - send time)`` modulo 2^24 of the probe's record, is at most the timeout.

.. list-table:: Probe outcome
   :header-rows: 1

   * - Matches
     - Counted in
     - Sent to the estimator
   * - 0
     - ``PROBE_MISSES``
     - nothing
   * - 1
     - ``PROBE_SAMPLES``
     - a sample with RTT equal to the age
   * - 2 or more
     - ``PROBE_RETRANSMISSIONS``
     - a tag-only update

A probe invalidates every entry that it matched, in each stage.
A later probe with the same flow, key and direction, such as a repeat of the ACK, therefore misses and is counted in ``PROBE_MISSES``, unless an insert wrote its data again in between.
Operations on one shard take effect in issue order, whatever the distance between them, so a probe sees every insert and every invalidation of the probes issued before it.

Each stage holds up to 8 of these invalidations while they wait for a cycle in which no operation or scrubber write uses their macro.
A probe that would match in a stage whose 8 places are all taken does not match there, and leaves the entry valid.
Its outcome counts only the stages in which it matched, so a probe that also matches in one other stage counts one match and yields a sample, and a later repeat can still match the entry left valid.
Only traffic that keeps one macro of a stage busy for many cycles fills the places, and the starvation guard of Expiry watches the scrubber, not them.
Under such traffic, whether a probe finds the places full is free, because their writes give way to the scrubber's own.

A retransmission whose insert lands in the same stage as its original overwrites it, because both have the same address there.
Its ACK then finds one match and yields a sample measured from the retransmission, not none.
With the insert pointer moving one stage per insert, this happens for one retransmission in ``STAGES`` when other inserts are spread evenly, and for every one when ``STAGES`` is 1.
The reference model behaves the same way.

Shard time
~~~~~~~~~~

Each shard keeps its own time, a nanosecond count that advances by 2 ns at every third edge.
Reset fixes the phase of that count, and no load or flush changes it.
The first operation issued after reset loads the time with its timestamp, and after that each issued operation moves it as the table below gives.
Edge ``n + 1`` ends cycle ``n``.
An operation granted in cycle ``g`` is judged against the time, the previous time and the window (below) of cycle ``g + 1``, and moves the time at edge ``g + 2``, which then does not also advance it.
A timestamp is ahead of the time when ``timestamp - time`` lies from 1 to 2^23 - 1 ns, and behind it by ``d`` when that difference is 2^24 - ``d``.

.. list-table:: Shard time update
   :header-rows: 1

   * - Timestamp of the issued operation
     - Shard time
   * - ahead
     - set to the timestamp
   * - equal, or behind by at most the slot skew
     - unchanged
   * - behind by more than the slot skew and at most 65,536 ns (the source lag), and behind by more than the slot skew on arrival (below)
     - set to the highest timestamp issued before (below) if the timestamp lies at most the slot skew below it, and otherwise to the timestamp, which follows a source that runs slow
   * - behind by more than the slot skew, but not on arrival
     - unchanged
   * - behind by more than the source lag
     - unchanged

A record is behind on arrival when, in the cycle in which it joins its lane queue, its timestamp is behind the time by more than the slot skew, with the time taken as for the flush mark (see Table flush).
A record that joins its queue before the time is loaded is not behind on arrival.
The highest timestamp issued before is kept beside the time: the load sets it, a table flush sets it to the timestamp that the time takes (see Table flush), and every other issued operation whose timestamp is ahead of it, by the same test as for the time, sets it to that timestamp.
After a cycle in which the time lies 2^22 to 2^23 - 1 ns ahead of it, it is set two edges later to 2^21 ns below the time of that cycle, too far behind for any record to be taken back to it, unless another move sets it at either of those edges; so a record at the time is ahead of it however long traffic stops.
The time therefore keeps running when traffic stops, and when records of different slots come out of order within the slot skew it goes back at most to the highest timestamp issued, after a pause of any length, and no record counts as a step for that.
This holds for any time that a record spends in its queue, a table flush and the starvation guard included, because only the test on arrival lets the record take the time back, and so the next record of an earlier slot does not count as a step.
It holds too when the earlier slots have been idle: the time has then run on since their last record, so a record of a later slot that lies within the skew of that record can be more than the skew behind the time on arrival, but it takes the time back no further than the highest timestamp issued before, from which the next record of an earlier slot is no step.
Once the earlier slots have been idle so long that such a record lies above every timestamp issued before it, the shard cannot tell it from a source that runs slow and follows it to its timestamp, so the next record of an earlier slot is a step if it comes more than the slot skew ahead.

A forward move of the time by more than the slot skew is a step.
Records from before the step may still come on other slots (see Parser input), so a step opens a window in which they can neither take the time back nor flush the tables.
At the edge of the step the shard keeps the previous time, which is the time as it would have stood at that edge without the step, and which advances with the time from then on.
The window is open in the 8,191 cycles that follow that edge.
A record from before the step is one that comes while the window is open and whose timestamp lies within 8,192 ns of the previous time, either way, 8,192 ns included.
This is judged in the record's arrival cycle for its mark (see Table flush), and again when each of its operations issues, for the time.
While the window is open:

* an operation of a record from before the step leaves the time alone,
* an operation whose timestamp is behind the time by more than the slot skew leaves it alone, whatever the table gives, and
* the scrubber removes no entry that it reads (see Expiry).

A step while the window is open opens it again, with the previous time of that step.

Table flush
~~~~~~~~~~~

A step of the step size or more makes the shard clear its tables (a table flush), so that no entry from before it is left for the scrubber.
The step size is the timeout plus the scrubber's slack (see Expiry), but at most 2^21 ns.

A record is marked for a flush in the cycle ``t`` in which it joins its lane queue, once the time has been loaded, if its timestamp is:

* ahead of the time by the step size or more,
* ahead of the time, and ahead of the shard's reference count by the step size or more, up to 2^23 - 1 ns, or
* behind the time by more than the source lag, while no window is open.

A record from before the step is never marked.
The test takes the time, the reference count, the previous time and the window as they stand in cycle ``t``, before the operation granted in cycle ``t - 1`` moves the time, and the step size of the timeout that the shard held in cycle ``t - 1``.

The reference count advances as the time does but takes none of its moves.
It is loaded with the timestamp at the first load and at each flush, and with the time whenever every stage of the shard has completed a scrubber pass since it was last loaded.
A pass counts when it ends, so a pass already under way at a load counts toward the next one.
Smaller forward moves that add up to the step size before that happens therefore flush the tables as well.
The passes cannot be seen at the ports, so whether such moves flush the tables is free, also after ``TIMEOUT`` is lowered.
They never do when every stage has completed a pass between each move and the next, which 2,048 cycles without traffic between them make certain.

When a marked record is at the head of its lane queue in cycle ``c``, the shard grants nothing from cycle ``c`` on.
At edge ``c + 1`` it sets its time and its reference count to that record's timestamp, or to that of the lowest lane if several queue heads are marked, and keeps the previous time as for a step.
The operation granted in cycle ``c - 1`` does not move the time.
The shard then waits 16 cycles for the operations in flight to reach the tables, clears every entry of every stage in cycles ``c + 17`` to ``c + 272`` as after reset, and grants again from cycle ``c + 273``.
At edge ``c + 273`` it clears the mark of every record that arrived before cycle ``c + 272``, so a second step whose record arrives during the flush is followed like any timestamp ahead, without a flush, unless that record arrives in cycle ``c + 272``.
The window opens at edge ``c + 1`` and stays open through the flush and for the length of a window after it, through cycle ``c + 8463``.
The record that started the flush is issued in its turn and finds the tables empty.
Records that arrive during the flush wait in their queues, and are dropped and counted in ``QUEUE_DROPS`` when their queue is full.

A flush leaves the queues, the arbiter's pointer, the insert pointer, the scrubber's position and ``SCRUB_PASSES`` as they were, and empties the invalidation places of Tables.
No counter or ``STATUS`` bit shows a flush.

Only 24 bits of time reach the shard, so a step is seen modulo 2^24 ns.
A forward step that lies less than the step size above a whole multiple of 2^24 ns (16.78 ms), or at most the source lag below one, is therefore not marked for its size, and entries from before it can match again with small ages.
A step that comes while the window is open and, taken modulo 2^24 ns, looks behind the time by more than the source lag neither moves the time nor is marked.
The first record after it that arrives once the window has closed is marked, and its flush also clears the entries written since the step.

Expiry
~~~~~~

Send times are 24 bits, so an entry left alone would look young again 16.78 ms after it was written.
Each stage has a scrubber that walks all 1,024 entries on macro cycles that no operation uses.
It invalidates an entry whose age against the shard's time is more than the timeout plus a slack of 8,192 ns, and less than 2^24 ns minus the source lag.
An age of 2^24 ns minus the source lag or more counts as negative, so a send time up to the source lag ahead of the shard's time is treated as fresh.
If an insert writes the entry after the scrubber read it, the pending invalidation is cancelled.

The first pass starts when the table clear ends, with entry 0 read at edge 262.
The entry at address ``256 m + r`` is read as number ``4 r + m`` of its pass, counting from 0, so the four macros take turns.
A stage with no operations reads one entry every cycle, so an idle pass takes exactly 1,024 cycles.
Under load the scrubber uses only the cycles that the operations leave free on each macro, and a pass over traffic spread evenly over the macros takes about 1,400 cycles (0.93 us).
``SCRUB_PASSES`` counts the passes that every stage has completed, so it advances when the slowest stage ends a pass.
Under traffic spread over the macros, an entry left alone is therefore invalid within two passes once its age passes the timeout plus the slack, unless a window holds the scrubber.

The scrubber changes no probe's outcome, which follows from the age rule of Tables alone.
The slack covers the slot skew, the 4,000 ns that a slow source may fall behind within the tolerance of Parser input, and 96 ns (144 cycles) for the 80 or so cycles that a record can spend in its queue and the pipeline.
After ``TIMEOUT`` is raised, though, entries whose age lies between the old and the new timeout plus the slack may already have been removed, so whether a probe matches one of them is free.

While a window of Shard time is open, the scrubber reads on but invalidates no entry that it reads, because the entries of records from before the step look old against the new time.
It removes them on a later pass, and the invalidations that it found before the window opened are still written.
A source that steps forward by more than the slot skew again before each window closes holds the scrubber for as long as it does so.

Traffic that uses one macro of a stage in every cycle would hold that stage's scrubber for as long as it lasts.
When a stage's scrubber has gone 64 cycles without a read, outside a table clear, the shard therefore grants nothing in the second cycle after them, which leaves every macro of every stage free 12 cycles later (the starvation guard).
It does so again after every further 64 cycles without a read, and each such cycle takes one cycle from the shard's operations.
A read therefore waits at most 77 cycles, and 64 more each time the free cycle goes to an invalidation instead.
Without such invalidations, and apart from table flushes, a pass takes at most 79,872 cycles (53.2 us) under any traffic.
At the largest timeout an entry's age takes 8,314,881 ns to pass from the timeout plus the slack to 2^24 ns minus the source lag, so two passes at that bound leave more than 8.2 ms before an expired entry could look fresh again.

Estimator
---------

Bank ``k`` keeps one 64-bit row for each of the 1,024 flows of shard ``k``.

.. list-table:: Flow-table row
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - sampled: the row has taken a sample since the clear
   * - 21:1
     - SRTT in units of 8 ns
   * - 41:22
     - RTTVAR in units of 8 ns
   * - 52:42
     - ACK tag of direction 0
   * - 63:53
     - ACK tag of direction 1

The ACK tag is an 11-bit fold of the probe's acknowledgment number: ``ack[10:0] ^ ack[21:11] ^ {0, ack[31:22]}``.
The direction is the probe's, that is the direction of the data that was acknowledged.

The bank handles what its shard sends one at a time, in the order sent.
Each item sees every earlier item of the same row, whatever the distance between them.

.. list-table:: Estimator outcome
   :header-rows: 1

   * - Item
     - Condition
     - Action
     - Counted in
   * - sample or tag-only update
     - row sampled and the direction's tag equals the fold
     - nothing changes, nothing is exported
     - ``EST_DUPLICATES``
   * - tag-only update
     - otherwise
     - the direction's tag is set to the fold
     - ``EST_TAG_UPDATES``
   * - sample
     - otherwise
     - SRTT, RTTVAR, the tag and the sampled bit are updated, and a sample is exported
     - ``EST_SAMPLES``

The update follows RFC 6298 with RTTVAR first, in units of 8 ns, with ``R = RTT >> 3``:

.. code-block:: text

   first sample of the row:  SRTT = R;  RTTVAR = R >> 1
   later samples:            RTTVAR = RTTVAR - (RTTVAR >> 2) + (|SRTT - R| >> 2)
                             SRTT   = SRTT - (SRTT >> 3) + (R >> 3)

A repeat of an ACK normally misses in its shard, because the first probe of that ACK invalidated what it matched (see Tables).
It reaches the estimator when its data was inserted again in between, for example by a further retransmission, and then gives a single match with an RTT measured from that insert.
The tag drops such a repeat as a duplicate when the row has been sampled and no ACK of the same direction with another fold has reached the row between the first ACK and the repeat.
A tag-only update sets the tag as a sample does, so this holds whether the first ACK gave a sample or, having matched twice, a tag-only update.

Otherwise the repeat gives a sample, because each direction's tag holds only its last fold.
That happens when another ACK of the direction reached the row in between, and when the row has never been sampled, since the tag is compared only on a sampled row.
A tag-only update on a row that has never been sampled therefore does not stop a third copy of the data and a repeat of the ACK from giving the row's first sample.

Because the tag has 11 bits, a new ACK whose fold equals the last one of its direction is taken for a duplicate.
For acknowledgment numbers that differ in random bits this happens once in 2,048 new ACKs.

Sample output
-------------

Bank ``k`` drives ``sample_valid[k]`` and ``sample_data[96*k + 95 : 96*k]`` for one cycle for each exported sample, with no back-pressure.

.. list-table:: Export sample
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - flow index
   * - 35:12
     - RTT in ns
   * - 59:36
     - SRTT in ns (8 times the value after this sample's update)
   * - 83:60
     - RTTVAR in ns (8 times the value after this sample's update)
   * - 84
     - first sample of the row
   * - 85
     - direction of the acknowledged data
   * - 95:86
     - zero

Samples of one bank leave in the order of their probes' issue in the shard.
There is no fixed order between banks.

Register port
-------------

The register port is a request and acknowledge interface with 32-bit registers at word addresses.

.. list-table:: Register port
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request
   * - ``reg_write``
     - in
     - 1
     - 1 to write, 0 to read
   * - ``reg_addr``
     - in
     - 16
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and hold all four until you sample ``reg_ack`` high.
``reg_ack`` is high for exactly one cycle.
The request is sampled again only at the edge after the one at which ``reg_ack`` is high, so you may drop ``reg_req`` after that edge or keep it high to start the next access.
Each access takes a fixed number of cycles for its address, at most 4 for a top register and at most 10 for a partition register or a ``TIMEOUT`` write, counted from the edge that samples the request to the edge that samples ``reg_ack``.
An unused address from 0x0100 to 0x01ff takes as long as a partition register, and any other unused address as long as a top register.
Every access is acknowledged, including those to unused addresses, which read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x5254_0501
     - bits 15:8 give ``STAGES``
   * - 0x0001
     - ``TIMEOUT``
     - RW
     - 1,000,000
     - entry lifetime in ns; a write above 2^23 - 1 stores 2^23 - 1
   * - 0x0002
     - ``STATUS``
     - RO
     - 1
     - bit 0: the tables are being cleared after reset. A read sampled at edges 6 to 261 returns 1, and one from edge 262 returns 0.
   * - 0x0010
     - ``PARSER_RECORDS``
     - RO
     - 0
     - records taken at the parser pins and passed to the lanes
   * - 0x0011
     - ``PARSER_CLEAR_DROPS``
     - RO
     - 0
     - records dropped during the table clear
   * - 0x0012
     - ``EST_SAMPLES``
     - RO
     - 0
     - samples exported, all banks
   * - 0x0013
     - ``EST_DUPLICATES``
     - RO
     - 0
     - duplicate ACKs dropped, all banks
   * - 0x0014
     - ``EST_TAG_UPDATES``
     - RO
     - 0
     - tag-only updates applied, all banks
   * - 0x0100 + 0x40 p + i
     - partition ``p`` register ``i``
     - RO
     - 0
     - see the next table

.. list-table:: Partition registers
   :header-rows: 1

   * - ``i``
     - Name
     - Meaning
   * - 0x00
     - ``TIMEOUT``
     - the shard's copy of ``TIMEOUT``
   * - 0x01
     - ``LANE_RECORDS``
     - records that entered the lane
   * - 0x02
     - ``OPS_INSERT``
     - inserts issued by the shard
   * - 0x03
     - ``OPS_PROBE``
     - probes issued by the shard
   * - 0x04
     - ``PROBE_MISSES``
     - probes with no match
   * - 0x05
     - ``PROBE_SAMPLES``
     - probes with one match
   * - 0x06
     - ``PROBE_RETRANSMISSIONS``
     - probes with two or more matches
   * - 0x07
     - ``SCRUB_INVALIDATIONS``
     - entries invalidated by the scrubber (those that probes invalidate are not counted)
   * - 0x08 to 0x0b
     - ``QUEUE_DROPS`` 0 to 3
     - records dropped at the queue of lane 0 to 3
   * - 0x0c
     - ``SCRUB_PASSES``
     - scrubber passes completed by every stage

Every counter is 32 bits and wraps.
A partition counter returns the value held at the edge at which the partition samples the request, and a top counter the value held one edge after the register block samples it.
Either value includes every event of the cycles before that edge and none after it.
An event and its counter are a few cycles apart inside the block, so read counters when traffic has stopped if you need an exact figure.
The counters of shard operations (``OPS_INSERT`` and ``OPS_PROBE``) are exact at any time, so two reads of them a known number of cycles apart give the issue rate.

A write of ``TIMEOUT`` is copied to all four shards and acknowledged once every shard holds the new value.
The table stages and the step size take the new value one cycle after the shard holds it, so a probe that reaches its match before that cycle uses the old value, and one that reaches it in that cycle or later uses the new one.
At the ports, records taken more than 256 cycles before the request is sampled use the old value, records taken more than 256 cycles after ``reg_ack`` use the new one, and for records in between the order is free.
For a record that waits through table flushes in its shard, both bounds widen by 273 cycles for each flush.

Scan ports
----------

``scan_en`` selects scan shift, and ``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains: chains 0 to 7 at the top and chains ``8 + 8p`` to ``15 + 8p`` in partition ``p``.
Hold ``scan_en`` low in functional mode.
