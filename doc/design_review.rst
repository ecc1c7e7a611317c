=============
Design review
=============

Before design work started, the requirements and the proposed architecture were
reviewed by reviewers who had no part in writing them. They worked concrete
cases through the design step by step, recomputed its budgets, and reported
only faults they could show with a failing case. R1 to R10 are the faults of
that review. R11 to R15 come from a second review of the same
requirements and architecture, done the same way by reading alone. The fixes are part of
:doc:`specification`. C1 to C5 come from a review of the launch planner and the
registered links between regions, which keep the launch arbiter's decision
inside one region to close timing. Their fixes are in the planner part of
:doc:`launch_protocol`, which was model-checked before the planner's RTL was
written, and that part says where the RTL took another way. W1 to W5 come from
the same kind of review of the per-stream MAC and VLAN rewrite, whose first plan
kept a full address and tag record for every stream. Their fixes are in the
specification's "Address and VLAN rewrite". D1 to D7 come from the same kind of
review of the mends made after the rewrite: end markers for stopped streams,
the restart of watermarks, posts and reports at a time-base load, the drop of
entries whose port was down while they waited, and the sched restart. The
reviewer worked the cases on the top-level testbench as well as by reading.
J1 to J4 and B1 to B2 come from the same kind of review, from the documents
alone, of the join markers written after a tx reset and of the refill's skip
of dropped entries, with each failing case written as a top-level scenario.

A row says "passed" once every test or run that covers it has passed, and
says what is still open otherwise. The statuses are from the runs of the
commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Ring space was the only brake on the heap. A two-port tap capture with
       one start time, enabled by two register writes, had its second stream
       refused because the heap was already 344 us ahead. A 1 ms cyclic stream
       on a port that was down for 1 s ran 1,000 s ahead or spent its loops, and
       did not rejoin. A 512-entry ring kept a 1 ms stream 512 ms ahead.
     - high
     - A heap pops only keys up to now + H (100 us). Streams are armed and then
       released together by GO, and a start before now + H at the go is refused
       and counted. The heap of a down port keeps popping on time.
     - ``tap_go``, ``link_drop_rejoin``, ``late_start_refused``
     - passed
   * - R2
     - The slip loop posted one frame ahead and waited for the launch report,
       which hid a peer for 120 to 140 ns after each launch. With ports 0 and 1
       in one group and a 51.2 us pause on port 1, B1 (s = 100,700) left before
       A2 (s = 100,672), and about 76 frames per port left one place early
       while catching up.
     - high
     - The launch side enforces rules 2 to 4 itself, from the port's frame end,
       its pause timer, the peers' unlaunched keys and their watermarks. The
       loop posts two entries ahead as a lower bound and rebases on reports.
     - ``group_pause_order``, ``formal/murphi/slip_pipeline.m``
     - passed
   * - R3
     - Streams parked while a ring was full broke order or flooded the heap.
       With X at 1,000 and 1,200 and Y at 1,500 on a paused port, putting them
       back one at a time gave the ring 1,000, 1,500, 1,200. Putting all back
       cost 8 cycles per stream per freed slot, 96 us per frame with 1,024
       streams on one port.
     - high
     - One heap of 1,024 entries per port, all four on one pipeline. A full or
       paused port stops popping its heap, and nothing is parked.
     - ``max_pause_interleaved``, ``rate_1024_streams_one_port``
     - passed
   * - R4
     - Reading whole 64-byte lines made a 65-byte stored frame cost 128 bytes. Four
       ports at line rate then needed 809 MB/s against the 747 MB/s of two
       channels at 70%, and an 81-byte frame could touch three lines.
     - high
     - Reads fetch only the 16-byte units a frame covers (80 bytes for 65). The
       worst length needs 539 MB/s, and the budget is derived per channel for
       every length from 60 to 1,514 bytes.
     - ``rate_69_4port``, ``rate_69_4port_one_bank``, ``rate_64_4port``
     - passed
   * - R5
     - With the channel chosen by address bit 6, four one-frame cyclic sets at
       128-byte-aligned addresses all fell into channel A, which needed 143% of
       its cycles when the sets shared a bank.
     - high
     - The channel is the parity of the line number. The image builder balances
       each port over both channels and starts concurrent streams in different
       banks. Sets of one or two descriptors are not fetched again.
     - ``rate_aligned_sets``, ``tests/python/test_image_*.py``
     - passed
   * - R6
     - The receivers widened a short Gray count to 64 bits themselves. After a
       cable pull, an rx reset or a time-base set the upper bits were wrong and
       latencies read about -12.5 s.
     - high
     - The whole 61-bit count crosses in Gray code. The time base is set only
       while no stream is enabled, with time valid held low around the jump.
     - ``rx_reset_latency``, ``time_set``
     - passed
   * - R7
     - A reset on one side of a dual-clock ring left the pointers apart. After a
       sched reset with pointers at 300 and 290, tx saw 734 entries and sent
       stale departures back to back.
     - high
     - Each crossing carries a reset handshake that clears both sides. The
       effect of each domain's reset is specified. The time base is cleared
       only at power-up and tx PLL lock loss.
     - ``reset_tx``, ``reset_sched``, ``reset_mem``, ``reset_host``,
       ``reset_rx``, ``formal/murphi/launch_messages.m``
     - passed
   * - R8
     - The time base counts a free-running 25 MHz oscillator. At 20 ppm a 1 ms
       gap is 20 ns off in absolute time, beyond the 16 ns bound, and no rate
       factor can correct it.
     - high
     - None in logic. The bound holds in time-base units, as for any instrument
       on its own clock, and :doc:`budgets` marks the oscillator tolerance as
       assumed. REF_IN is kept free for an external reference.
     - ``smoke`` (gaps measured in time-base units)
     - passed
   * - R9
     - With 16-byte frame alignment a quarter second of 65-byte stored frames on four
       ports needed 1.404 M x 96 B = 134.8 MB, more than the 134.2 MB fitted.
     - high
     - Frames start on 8-byte boundaries, and frames of 64 bytes or less do not
       cross a line. The same case needs 123.6 MB.
     - ``tests/python/test_image_*.py``, ``rate_quarter_second_69``
     - passed, the quarter second matched the model for 1,404,496 departures on commit 8f095aa
   * - R10
     - The later MAC and VLAN rewrite needs about 115 bits for each of 1,024
       streams (7 EBR), more than a tenth of the stamper's 32 EBR. The
       scheduler's 24 EBR estimate left out the heaps.
     - medium
     - The rewrite fields live in the stream table and travel in ring entries,
       so the stamper gains only logic. The scheduler estimate is about 40 EBR,
       47 after the change, and the design about 156 of 208.
     - synthesis utilization in CI, and the later change's LUT increase
       against the stamper's
     - open: 165 block RAMs against about 156, see R19
   * - R11
     - Four gigabit ports of one group had frames at s = 1,001, 1,002, 1,003
       and 1,004. Each launch register waited until the peers with a smaller s
       had visibly left. They left at 1,008, 1,016, 1,024 and 1,032, and the
       last slipped 28 ns.
     - high
     - The ordering key is (s, k), and one per-cycle decision lets a frame
       leave in the same cycle as peers with a smaller s. All four leave at
       1,008.
     - ``group_near_simultaneous``
     - passed
   * - R12
     - A 128-byte frame on port 0 spanned lines on channels A and B. Channel A
       was refreshing, so the B line returned first, and a count of returned
       lines let the frame launch with its A line missing once a later frame's
       line came back.
     - high
     - Line reads carry slot tags, and each port's lines retire in request
       order across both channels. A frame launches only when all of its lines
       have retired, otherwise it waits, counts as late data and holds its
       group.
     - ``return_order_two_channels``
     - passed
   * - R13
     - A host read of an rx counter while that port's RXC had stopped got no
       acknowledge. The bridge did not reply, and all later commands waited
       behind it.
     - high
     - The register master ends an access with status 1 when the domain is in
       reset or its link is not ready, and with status 2 after 4,096 host cycles
       (68.3 us). A toggle tag discards a late acknowledge.
     - ``reg_access_rx_clock_stopped``, ``reset_rx``
     - passed
   * - R14
     - A mem reset during replay left the streams running. Refresh had stopped,
       refills read lost data, and descriptor fetches in flight did not return.
       Line reads issued before the reset did not retire, and the frame waiting
       for them held its group for good.
     - high
     - A mem reset is ORed into the stream flush and acts as a sched reset. It
       sets the sticky MEM_LOST bit, and the host reloads SDRAM.
     - ``reset_mem``
     - passed
   * - R15
     - Two gigabit ports of one group had frames at s = 1,000, and port 1 was
       held by its minimum gap until 1,096. Only frames with a smaller s held a
       peer. Port 0 left at 1,000 and port 1 at 1,096, 96 ns apart.
     - high
     - Frames with equal keys launch together, and both leave at 1,096. Port
       0's slip of 96 ns is reported in its slip statistics.
     - ``group_equal_s_held``
     - passed
   * - R16
     - Found by the message model. Ports 0 and 1 of one group each had two
       frames, port 0 at s = 0 and 1, port 1 at s = 1 and 1. Port 0's
       watermark for index 2 had not crossed, so tx still held its initial
       watermark of 0. At time 2 port 1 was blocked by that watermark while
       port 0 compared with port 1's second frame and left alone, splitting the
       equal keys (1, 0).
     - high
     - A candidate port whose second frame is not visible blocks with the
       larger of its watermark and its head's key plus one.
     - ``formal/murphi/launch_messages.m``, ``group_stale_mark_candidate``
     - passed
   * - R17
     - Found while writing the reset plan and by the FIFO unit test. The
       reset handshake's synchronizers were reset with their own side, so after
       a reset that toggled the epoch back to 0 a side saw its own epoch as
       acknowledged and came up before the partner had cleared. The FIFO also
       handed out its held word for a cycle after a reset of the write side.
     - high
     - Synchronizers carry no reset, the acknowledge leaves two cycles after
       the clear, up waits for three matching cycles, a partner reset clears
       the copy of its up flag asynchronously, and the held word is hidden as
       soon as the link drops.
     - ``tb/unit/common`` (40 one-sided resets), ``reset_sched_stale_pointer``,
       ``reset_tx_ack_before_pointer``
     - passed
   * - R18
     - Found by the top-level testbench. The memory unit's SDRAM model drove
       read data one cycle late, CAS latency 4 in effect, and the controller's
       capture edge was set to match it. Against a model that follows the part,
       every descriptor read back wrong and every entry was dropped.
     - high
     - Both SDRAM models drive a word tAC after edge c + CL - 1 and delay the
       clock pin like the command pins. The controller captures on the fourth
       clk_mem edge after the READ leaves, as the 1.2 ns clock lead of the I/O
       budget implies.
     - ``tb/unit/mem``, ``smoke``
     - passed
   * - R19
     - Found by the first placement. The whole design takes 80,000 to 83,000
       of the device's 83,640 LUT cells against 50,300 estimated, and no placer
       finds a legal placement.
     - high
     - The same function in less logic: heap compares spread over the four
       cycles each stage has, the slip loop's arithmetic and tables shared, and
       the receive port's rule settings in LUT RAM. The target is not eased.
     - ``runs/2026-12-21-first-place.md`` and the next placement
     - partly: the design places at 79 % on four seeds but does not route (``runs/2026-12-21-third-place.md``)
   * - C1
     - A post is a bound that the planner waits for. Ports 0 and 1 form a
       gigabit group. Port 1's frame B (s = 10,000) is held by its minimum gap
       until 21,304, so the slip loop posts 21,304 for port 0's frame f
       (s = 10,004). Port 1's link drops at 9,990, B is dropped, and f is due
       at 10,008, but the old post holds it until 21,304, 11.3 us late. A pause
       cut short by zero quanta can leave a post stale in the same way.
     - high
     - Each group has an epoch that steps on a link drop or rejoin, a pause
       ended or shortened, the end of a dropping state and a reset. Reports
       carry it to the loop, each post carries the epoch of the newest report
       it rests on, and the planner ignores a post of another epoch and every
       post while a port of the group is down or dropping.
     - ``formal/murphi/planner_pipeline.m`` (planted stale post), scenarios
       ``review_link_drop_post`` and ``planner_link_drop_post`` (this case, the
       drop logged at 409,992 and at 410,064, with 421,304 held on f),
       ``review_zero_quanta``, ``review_zero_quanta_stale_post`` and
       ``planner_stale_post_zero_quanta`` (the last two with the bound of the
       first pause injected on port 0's head), each with the check that no
       frame leaves later than the model
     - fixed. On the planner (c645128) f leaves at 410,008 and at 410,064, the
       first cycle in which the drop counts, with 421,304 held on its head, and
       the zero-quanta case passes. With the group epoch on posts and reports
       both first frames of the stale-post scenarios leave at 420,176, and
       ``planner_rejoin_stale_post`` covers a post held across a peer's drop
       and rejoin. The 5-bit epoch advances once between two leaves of a
       port, so ``epoch_wrap_idle_port``, where a post 32 steps old was taken
       as current, passes, and the wrap check runs in every scenario.
   * - C2
     - The MACs' copies of the time base drift from the planner's. A copy
       registered through three stages reads 3 cycles late, so a frame named
       for 1,000,000 ns leaves at 1,000,024 but is stamped 1,000,000, and a
       port with one stage fewer leaves 8 ns early. A counter cleared by a tx
       soft reset while the time base runs stays behind for good.
     - high
     - Each MAC's copy is a counter loaded through a link of known depth with
       that depth added, at power-up, tx PLL lock and every time set. A soft
       reset never clears it.
     - ``formal/murphi/planner_pipeline.m`` (links of 3 and 2 stages, planted
       copy without depth), scenarios ``review_time_copy`` and
       ``planner_copy_without_depth`` (time set to 10 s and a tx soft reset,
       the second built with one more link stage on ports 0 and 2, every
       frame's first nibble on the pins checked against the model's launch
       time)
     - passed on the planner (c645128): 84 frames on four ports each start in
       the named cycle, with links of 4 registers on ports 0 and 2 and 3 on
       ports 1 and 3. A copy that adds the depth of 3 behind 4 registers fails
       it, ports 0 and 2 leaving 8 ns late. The pipeline model still has no
       resets.
   * - C3
     - A decided launch survives a flush. With a lead of 6 cycles, port 2's
       frame is decided at 1,000 for 1,006, a sched reset empties its buffer at
       1,002, and at 1,006 the MAC sends stale bytes with a good FCS. Its
       report then reaches the loop in the new epoch.
     - medium
     - Every decision carries the flush epoch, and the MAC discards one of an
       older epoch in its launch cycle, without a report. Reports of an older
       epoch are dropped at the report FIFO, and a flush is acknowledged only
       once the decision link has drained.
     - ``formal/murphi/planner_messages.m`` (planted decision that survives),
       scenarios ``review_sched_flush_lead`` and ``review_mem_flush_lead``
       (every port launches 1 to 6 cycles after the reset),
       ``review_sched_flush_on_wire`` and ``planner_decision_after_flush`` (a
       sched and a mem reset 2 cycles after a decision on every port, each
       decided frame reported, the old streams ended at the reset), each
       checking every frame on the pins against the model's frames and its FCS
     - passed on the planner (c645128). The RTL has no flush epoch. A port
       restarts behind every decision made before its flush, so a decided frame
       leaves in its named cycle with its own bytes and report, and nothing
       written before the flush leaves after it. A copy that discards a
       decision reaching the port after its flush fails
       ``planner_decision_after_flush``.
   * - C4
     - Credits in flight are counted twice. After a tx soft reset the handshake
       sets port 0's ring credits back to 512 while two returns from before
       the reset are still in the sched-side stages, and the count reaches
       514. A 33.6 ms pause on a group peer then fills the ring, and the
       scheduler overwrites two unlaunched entries.
     - high
     - Every credit return, and every other word on a link, carries the epoch
       of its side, and a word of an older epoch is dropped. A side counts
       steps of its partner's pointer only while it is ready.
     - ``formal/murphi/planner_messages.m`` (planted old credit, one-sided
       resets), scenarios ``review_ring_full_after_tx_reset`` and
       ``planner_old_credit`` (a tx reset with a ring return of port 0 in
       flight, then a pause on port 1 that fills port 0's ring to 511 entries)
       and ``planner_credit_after_clear`` (the tx read pointer cleared 4 sched
       cycles after a sched release), with the check in every scenario that the
       scheduler's credits for each ring stay within 0 to 512
     - passed on the planner (c645128). The scheduler counts the entries sent
       in a session less the freed pointer, which it takes only once the
       handshake has brought the ring up. A copy that counts one return too
       many after a reset fails ``planner_old_credit`` (513 credits, the ring
       never fills), and one that takes the ring as up at the scheduler's own
       release fails ``planner_credit_after_clear`` (538 credits). A copy that
       ignores the epoch of the freed pointer passes both, because each session
       restarts the count from the cleared pointer.
   * - C5
     - The 85 MHz links had no extra stage, but posts, watermarks, reports and
       ring writes run the full height between the scheduler at the top and
       the planner at the bottom. The seventh placement measured 13.49 ns of
       routing on the ring link into the pop choice and 13.33 to 13.78 ns on
       the ring RAM writes, against 11.76 ns.
     - medium
     - One more stage for each half die at every clock, 85 MHz included, and
       each dual-clock FIFO beside its consumer. The depths are listed in
       :doc:`launch_protocol`, counted in the credits, and used as the models'
       delays (the message model with two stages a link).
     - routed crossing and clock figures of the whole device on four seeds
     - the planner RTL (c645128) has three-register links to the ports and
       takes one more stage per port by a parameter, which
       ``planner_copy_without_depth`` runs on ports 0 and 2 in simulation.
       The release's ``make full`` (c71d661, RTL of a2fc522) meets clk_sched
       on seeds 1 and 4 (113.39 and 110.01 MHz against 85.01), with every other
       clock, the ring RAM writes take 5.18 to 6.75 ns against 11.76 ns on seed
       1, and all 219 crossing groups are within their bounds
       (``runs/release-1.0.md``). Seeds 2 and 3 did not finish routing in the
       three hours allowed; their single runs on the same netlist met clk_sched
       at 102.80 and 113.95 MHz and missed other clocks
       (``runs/2026-12-23-twelfth-place.md``).
   * - W1
     - Streams A and B stamp at stored offset 42. A sets a VLAN tag and B keeps
       its frames untagged, so A's stamp leaves at 46 and B's at 42. Both
       return into port 1, whose one latency offset reads one of the two
       streams from the wrong bytes.
     - high
     - The latency offset counts in the untagged layout, and the receiver adds
       4 bytes for each tag (0x8100 or 0x88A8, at most two) found at byte 12.
     - ``rewrite_latency_tags`` (a tagged and an untagged stamped stream and a
       double-tagged return into one port, histogram against the model), the
       rx unit testbench's tag cases
     - passed on 20006b0
   * - W2
     - A cyclic set whose first-of-set frame is 2,046 bytes, untagged, with
       set, has a wire length of 2,050. Refused at the pop on every pass, the
       stream never carries a first-of-set entry and never rejoins after a
       link drop.
     - medium
     - No length is refused. The wire length is carried in 12 bits up to
       2,051 through the ring, the planner, the slip loop and the model.
     - ``tb/unit/rewrite`` (2,043 and 2,047 stored bytes with an inserted tag
       at both speeds), the sched and slip unit testbenches (wire lengths above
       2,047), ``rewrite_pause_link_drop`` (a pause and a link drop with rejoin
       on a 2,050-byte first-of-set frame)
     - passed on 20006b0 and eea3ed8 (rewrite unit testbench)
   * - W3
     - A 116-bit record for each of 1,024 streams takes 7 block RAMs in the
       stream table and 12 more in the wider ring entry, against a tenth of
       the transmit unit (3.2 block RAMs).
     - medium
     - 128 shared profiles in one block RAM on each side of the die. Each
       stream holds a profile, a profile-used bit and a 2-bit VLAN mode in
       spare bits of its table words, and the ring entry carries them and the
       wire length in its spare bits.
     - per-unit synthesis before and after the change
       (``runs/2026-12-24-rewrite-size.md``)
     - passed: the change takes 533 LUT positions and 2 block RAMs against 1,000 and 3.2
   * - W4
     - Keeping a stored FCS's fault by XOR with its residue needs a second
       CRC over the stored bytes in every stamper, 235 to 340 LUTs a stamper
       with the rest of the edit, against 250.
     - medium
     - The image builder sets descriptor bit 7 when a kept FCS is wrong, and
       the stamper inverts the computed FCS for it. The offsets are moved once
       at the pop.
     - ``tb/unit/rewrite`` (added, kept good and kept bad FCS in every VLAN
       mode), the per-unit synthesis figures
     - passed on eea3ed8 (rewrite unit testbench, 359 frames)
   * - W5
     - An image built before the change holds priority-tagged frames with bit
       6 clear. Strip then plans no length change and sends every tag, and set
       inserts a second tag in front of the first.
     - medium
     - The image carries a format version, which the host writes to
       IMAGE_FORMAT, and a CTRL write that names a profile or a VLAN mode
       other than keep is refused while it is below 2.
     - ``test_format_1_image`` (the builder refuses set, strip and profiles
       in a format 1 image and takes keep), ``rewrite_old_image_format`` (arms
       with set, strip or a profile refused with status 3 on the design, keep
       streams played as stored), the sched unit testbench's refusal cases
     - passed on 20006b0
   * - D1
     - A stopped stream's end marker at s = 600,000 takes rank 0 on port 0, so
       port 0's frame at 600,000, held by a gap until 607,304, gets k = 1, and
       its group peer on port 1 at (600,000, 0) leaves 7.3 us before it.
     - high
     - A marker takes no rank, and a passed-over marker with nothing visible
       behind it bounds its peers at its own key.
     - ``review_marker_rank``, the tx unit testbench, a model test
     - passed on f5c071d and in the run of every scenario on 07d31fa
   * - D2
     - Port 0 at 100 Mb/s sends a 2,047-byte frame at 400,000, 164.7 us on the
       wire. SCHED_STATUS reads 0 once the frame is reported, and the host
       loads the time base to 410,000 while PORT_STATUS bit 5 still reads 1.
       The planner forgets the frame's end at the load, so the next frame,
       decided for 540,000, starts over it. The frame is cut after 1,735 of
       2,051 bytes and its buffer units are never freed.
     - high
     - TIME_CTRL bit 0 is refused with status 3 while PORT_STATUS bit 5 of any
       port is set. Bit 5 clears at most 164.7 us after bit 4, and only the
       host can set it again, so a host that polls it and then loads is
       accepted.
     - scenarios ``review_load_frame_on_wire`` (the load refused, the frame
       whole, the next one held by its gap) and ``time_load_after_frame`` (the
       load taken once bit 5 clears)
     - passed on 6543978 and on 07d31fa. The load of the reviewed case expected status 0 and
       now expects 3, as the rule requires. Both fail on 0d206dd.
   * - D3
     - A first-of-set entry dropped because its port was down while it waited
       (a pause past the link's return) ended its stream's dropping state, so
       the rest of that pass was sent without its first frame.
     - medium
     - Such a drop leaves the stream dropping until its next first of set.
     - ``review_waited_first_partial_pass``, ``link_drop_during_pause``, the tx
       unit testbench, a model test
     - passed on f5c071d and in the run of every scenario on 07d31fa
   * - D4
     - A frame of a stream that is not dropping, 8 ns behind a dropped entry of
       a dropping stream, leaves 40 ns late and is not counted as a short gap,
       and two equal-s frames of a group leave 48 ns apart, because a port's
       next leave waits 6 tx cycles after a drop at the entry's E.
     - medium
     - An entry whose drop nothing can undo (not first of set, of a seen
       stream while the port is down or the stream dropping, or waited once
       the port is up) is dropped up to 20,800 ns ahead of its s, whatever the
       gap and a pause, which covers every entry a port can hold ahead of a
       frame. A leave can follow a drop 3 tx cycles later, a report stands for
       a run of up to 8 drops so that the report path does not pace them, and
       an entry of a port that stays down past its s is dropped up to 16 ns
       before it. Runs of long frames, which wait for the refill, and entries
       that become drops only near their s can still delay the frame behind
       (specification, Link down and rejoin).
     - ``review_drop_spacing_slip``, ``review_drop_equal_s`` (``max_slip_ns``),
       ``drop_run_38_certain``, the tx unit testbench (a frame behind a drop,
       a frame behind 100 certain drops)
     - passed on 6c1406b, failed on 07d31fa and 60091b3
   * - D5
     - Port 0 is paused for 1,000 quanta (512 us) from 401,752. The host
       loads the time base at about 405 us and starts a frame at 540,000,
       which leaves at 540,000, about 373 us inside the partner's pause. The
       planner cleared the pause end while time valid was low, and a pause
       taken in those 66 cycles was lost too.
     - medium
     - The planner moves a running pause to the new time base with the time
       it has left, so it ends in the tx cycle it would have ended in, and a
       pause taken while time valid is low is timed in the new time base. The
       bench logs each load, and the model moves its pause the same way.
     - scenarios ``review_load_during_pause`` (the frame leaves at 919,056 of
       the new time base) and ``time_load_pause_in_hold`` (a pause taken 25
       cycles into the window holds the frame to 922,256), model test
       ``test_model_time_load``
     - passed on 6543978 and on 07d31fa. Both scenarios fail on 0d206dd.
   * - D6
     - The specification said a post never exceeds the launch time of the
       rule. After a drop on the port's own link a post of 460,672 came for a
       frame the rule launches at 460,048, which the planner ignored, and the
       bench's check failed on a correct design.
     - low
     - The specification states the property that holds, a post the launch
       register takes, and the check also passes a post after a link drop on
       the port itself when the frame left on time.
     - ``tests/python/test_scenario_checks.py``, ``review_drop_spacing_slip``
     - passed on cf8064b (pytest) and on 07d31fa, where both scenarios pass
       their posted-time check
   * - D7
     - A marker or final entry still in a ring at a tx reset is lost, so the
       port stays dropping until a sched or mem reset, and the specification
       did not say so.
     - low
     - The slip loop walks the entries that the reset cleared unreported, and
       the scheduler writes every end among them again as a marker ahead of
       the port's new entries. The set and its count live through the reset
       (specification, Link down and rejoin).
     - tx unit testbench (two resets with a final entry in the ring), the
       slip loop's and the scheduler's lost-end cases,
       ``reset_tx_lost_final_rejoins``, ``tx_reset_lost_final_rejoins``,
       ``tx_reset_lost_marker_rejoins``, ``planner_drops-plant-end-not-reissued``
     - the tx unit case fails on 0f0378f, and all pass on 82c1caf
   * - J1
     - A tx reset released together with a sched or mem reset (SOFT_RESET
       0x3 or 0x5) left the set of the cleared scheduler in the planner. The
       flush reached tx only while its synchronizer was still in reset, so
       the planner never forgot its streams, and no walk ran. PORT_STATUS
       read 0x0B for good.
     - medium
     - The stream flush into tx is held 7 ref cycles past any tx hold that it
       overlapped (:doc:`clocks_resets`, crossings).
     - ``review_tx_sched_reset_together``, ``review_tx_mem_reset_together``,
       ``review_tx_sched_reset_staggered``, the reset unit testbench
     - passed on a03b0d9; the first two fail on 2b00125, and the reset unit
       testbench's check fails on the reset control before the mend
   * - J2
     - 400 lost ends ahead of one stream's join at a tx reset, with the port
       enabled at once: the port is up before the join marker has left, and
       bit 3 reads clear at 2,970,000 and 2,980,000, against the clocks and
       resets document.
     - low
     - None yet. The specification states the gap; bit 3 and the rule that
       ignores posts would have to hold the port's dropping state until the
       walk's last marker has left.
     - ``review_tx_reset_join_behind_ends``
     - open, a listed miss
   * - J3
     - Streams armed again while their ends wait give several ends each, so
       the bound's E of 1,024 does not hold. 1,240 lost ends take every
       scheduler slot ahead of a running go sweep for about 58 us, and two
       streams released 102 and 103 us after the go leave 4,424 and 5,424 ns
       late.
     - high
     - None yet. Arming a stream whose previous run has entries unreported
       could be refused, and the bound must count a running go sweep.
     - ``review_tx_reset_markers_starve_go``
     - open, a listed miss
   * - J4
     - The walk's own markers are snooped into the FIFO behind the lost
       entries, so a walk of 519 lost finals needs more than the 1,024 slots,
       and the slip loop's overflow assertion stops the run. A second clear
       during such a walk makes the restarted walk read its own markers and
       lose ends.
     - high
     - None yet. The FIFO could take the markers of an interrupted walk back,
       or grow to 2,048 entries.
     - ``review_tx_reset_full_ring_walk``, ``review_tx_reset_second_during_walk``
     - open; both stop at the assertion, so they cannot be listed misses
   * - B1
     - Behind 16 certain drops of 1,514 bytes at one s, or 14 at 100 Mb/s,
       the frame was read only after the last drop and left 112 and 200 ns
       late with the drop lead of 1,024 ns.
     - medium
     - The drop lead of 20,800 ns puts the last drop far ahead of the frame's
       s, so its data retire in time.
     - ``review_drop_run_16_long_frames``, ``review_drop_run_long_frames_100``
     - passed on a03b0d9; both fail on 2b00125
   * - B2
     - The specification and the refill said a unit comes back into use only
       after 224 later lines. A frame of 129 units allows 192.
     - documentation
     - Both say 192, still far above the 32 lines that can be outstanding.
     - reading
     - fixed
