Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
was shown with a concrete failing case. The table gives the fix that is now
in the specification and the test or run that covers it. A second review of
the plan added rows S1 to S4. The later change, which adds the hue and
saturation sums to the region record, was reviewed in the same way before
its design work, and added rows L1 to L4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Previous row ``0 1 0 1`` (regions A at x = 1 and B at x = 3), current
       row ``0 0 1 0``. The run at x = 2 touches A and B in its first pair,
       and one region table read port cannot fetch both records.
     - critical
     - Records are fetched per upper run as it enters the look-ahead
       window. At most one new upper run enters per cycle.
     - ``test_two_region_start`` (model), ``test_pathological_alignments``
       (labeler RTL, every pair alignment)
   * - R2
     - Previous row U at x = 1, V at x = 3 and x = 5 (one region), current
       row set over x = 0 to 7. The translation for x = 5 was issued before
       V merged into U, so V is read and added a second time.
     - critical
     - Every merge still being written is bypassed to the translations
       issued since, and no read is issued for a root already in the run's
       accumulator.
     - ``test_notch`` (model), ``test_pathological_alignments`` (labeler
       RTL) with the labeler's free-list and root assertions, and the
       ``merge_bypass`` scenario (tests/top), which counts both merge
       bypasses of the labeler at the top level and fails unless each is
       used
   * - R3
     - Row 0 full, then rows set where x mod 4 is 2, then 0 or 2, then 0, 1
       or 2. With a first-touch survivor, each run of row 3 adds a link, so
       a root is up to 479 links away within one row.
     - critical
     - The survivor is the region whose first pixel comes earlier in raster
       order, and each row's links are flattened at its end. Translation
       then needs two table reads.
     - ``test_labeler_exhaustive.py`` (every 4 x 4 and 5 x 4 mask),
       ``test_comb`` (model, 1920), ``test_full_width_masks`` (labeler RTL),
       the model's two-read assertion and the labeler's root assertion. The
       merge bound of consecutive rows behind the row time:
       ``test_merge_bound.py`` (model, exhaustive and searched small masks)
       and the ``merge_comb`` scenario (``make sim-full``, the worst legal
       sequence at 1920 x 1080 with CEA-861 timing on all three channels)
   * - R4
     - 511 regions labeled, then a disc whose second row starts four pixels
       before its first contact. A label taken at the run start is not
       free, and the run is dropped although the frame has 512 regions.
     - major
     - The row buffer holds run indices and a run table maps them to
       labels. A run takes a label only if it ends without upper contact.
     - ``test_late_contact_disc_takes_the_last_label`` (model),
       ``test_full_width_masks`` (labeler RTL)
   * - R5
     - One-pixel columns at every even x joined by a full last row form one
       region, but row 0 needs 960 labels.
     - major
     - The limit of 512 labels in use is stated with its arithmetic and the
       overflow result is defined exactly, so the model predicts it.
     - ``test_columns_overflow`` and ``test_checkerboard_overflow`` (model),
       ``test_overflow_masks`` (labeler RTL)
   * - R6
     - Replay feeds channel 0 while camera 0 is silent. Loss rules that
       follow the camera declare the channel lost forever.
     - critical
     - Loss and clean-start rules follow the selected source, and the
       camera is held in reset while replay is selected.
     - ``replay`` scenario (tests/top): frames replayed into channel 1
       while its sensor is held in reset. ``switch_to_replay`` and
       ``switch_to_camera``: a switch whose new source starts inside the old
       source's Otsu run, with no loss and the default thresholds.
       ``replay_geometry``: a ``GEOMETRY`` write after replay has queued
       its next frame, with no loss. ``acceptance0`` to ``acceptance2``
       (outside CI): three 1080p sequences replayed, one per channel, with
       the replayed channel's sensor held in one run and running in two
   * - R7
     - Short frames of 64 x 16 last 21.3 us, while a block of 256 regions
       per class drains in about 58 us, so frame n + 2 would overwrite the
       bank of frame n.
     - major
     - A frame starts only in a drained bank, otherwise it is skipped and
       counted in the next header. The specification gives the margin
       ``2P - A``.
     - ``skip_reset`` scenario: an SDRAM-domain reset held for 3 ms stops
       the drain, so frames are skipped and counted in the next header and
       in ``SKIP_COUNT``. ``no_skip`` scenario: full tables with replay load
       at the shortest vertical blanking, no frame skipped. ``skip`` (outside
       CI) shows that no skip can be caused within the blanking limits
   * - R8
     - A USB-side reset 10 ns after a request clears the held address while
       the core samples it, so the core writes 0 to address 0.
     - major
     - Requests and responses cross as whole words through asynchronous
       FIFOs that reset as a whole, and the host sees a time-out.
     - ``resets`` scenario: a register read sent during a core reset that
       outlasts the bridge time-out times out, accesses in the first cycle
       after each reset, a USB reset inside a memory write. ``sdram_reset``
       scenario: an SDRAM-domain reset alone with an access waiting at its
       release, with the SDRAM model's timing checks on. The client reset
       check of every RTL scenario: the record sink's and the replay
       reader's resets assert only at an ``sdram_clk`` edge, with the
       client's request and write flag already low at the controller (a
       core reset in ``resets``, replay stops in
       ``replay_prime_stop``)
   * - R9
     - 1920 previous-row entries of 10 bits or more do not fit the three
       block RAMs planned per labeler.
     - major
     - The row buffer holds one entry per pixel pair. The labeler has six
       block RAMs plus its two region banks.
     - ``runs/`` utilization of the first place and route
   * - R10
     - 84 camera, 57 SDRAM, 15 bridge and 7 other pins make 163, not 164.
     - minor
     - Bank 0 carries a frame-done output, so the total is 164.
     - ``scripts/check_pins.py`` through ``tests/test_check_pins.py``
   * - R11
     - A red region with half its pixels at H = 250 and half at H = 6 has a
       mean hue of 128 (cyan).
     - minor
     - For a class whose window wraps, the hue sum is taken over the signed
       offset from the window centre.
     - ``test_wrapped_red_region_sums_offsets_from_the_plateau_centre``
       (model), ``test_hue_straddle`` (labeler RTL), ``hue_straddle``
       scenario (tests/top)
   * - S1
     - Z at x = 0 and Y at x = 4 to 46 in row 0, and so on down to row 4,
       where the run at 1 to 3 merges Y into Z and the run at x = 40 reads
       X from the run table. X was flattened to Y in row 3, so one table
       read returns Y, which is no longer a root.
     - critical
     - Translation uses two reads of two copies of the equivalence table.
       The specification proves that two are enough after the end-of-row
       flattening.
     - ``test_successive_merges`` (model), ``test_pathological_alignments``
       (labeler RTL)
   * - S2
     - Camera 0 has stopped and the host selects replay for channel 0. If
       the select waits for the current source's frame start, it waits
       forever.
     - major
     - A pending select takes effect at the current source's frame
       boundary, or at once when no frame is in progress or the channel is
       lost.
     - ``select_dead_camera`` scenario (tests/top): the host selects replay
       while the camera's pixel clock has stopped, and the camera again after
       a range without loop has ended
   * - S3
     - A USB-domain reset in the middle of a memory write leaves payload
       bytes in the bridge, which the parser then reads as commands.
     - major
     - Every packet starts with a marker that byte stuffing keeps out of
       the payload, and the parser discards bytes until a marker after a
       reset.
     - ``resets`` scenario: the cut write's payload encodes a register
       write, and no register changes
   * - S4
     - The record ring wraps in 1.55 s. A host that pauses longer cannot
       tell how many blocks it missed, and can read a block being replaced.
     - major
     - The writer never waits and overwrites the oldest blocks. It
       publishes the reserved and completed counts, and each header carries
       its sequence number.
     - every top-level scenario checks ``RING_RESERVED`` and the header
       sequence word after each block read. In every scenario of the RTL
       build the record sink checks of the testbench compare the sink's
       registered ``write_valid`` and ``write_data`` with their definition
       in every cycle (``value sink_checks``).
   * - L1
     - A reader of version 1 looks for block ``k`` at slot ``k mod 140`` of
       34,816 bytes. The new ring has 113 slots of 43,008 bytes, and 21 x
       34,816 = 17 x 43,008, so both slots start at the same address for
       ``k = 0``, 2,345, 4,102 and others. Header word 7 equals ``k`` and
       the reserved-count check passes, so the old reader takes 40-byte
       records as 32-byte ones.
     - major
     - The header version and ``VERSION`` go to 2, ``RING_GEOMETRY`` gives
       the slot size and count, and the ring rule checks the header version.
     - ``test_version_one_and_two_slots_coincide`` and
       ``test_ring_rule_checks_the_version`` (model). Every top-level
       scenario checks version 2 in every header, ``VERSION`` and
       ``RING_GEOMETRY``, and that the ring rule of a version 1 reader
       rejects every block.
   * - L2
     - Three channels end together with 512 + 512 regions each while replay
       runs. Host memory accesses have the lowest SDRAM priority, and the
       drain takes about 1.44 ms, longer than the 65,536 ``usb_clk`` cycles
       (1.09 ms) of the bridge time-out. A host read issued at the frame
       ends can return status 2, and a timed-out write is performed late.
     - major
     - The time-out is 131,072 cycles (2.18 ms), above the 2 ms deadline,
       and the specification states the host's longest wait (1.50 ms).
     - ``test_bridge_timeout_is_above_the_deadline`` (model). The
       ``host_wait_drain`` scenario (``make sim-full``) issues a host memory
       read, and then a write, in the cycle in which the drain of three full
       tables begins, with replay reading at its line rate, and fails unless
       both end with status 0 within the specification's longest wait and
       the write lands in SDRAM exactly once. The ``deadline`` and
       ``deadline_line_rate`` scenarios fail on any host response with
       status 2 and report the longest host wait.
   * - L3
     - Within active lines replay reads 222.75 x 1920 / 2200 = 194.4 MB/s,
       which leaves 85.6 MB/s of the 280 MB/s, not 93.4 MB/s. Three full
       blocks then take 1.44 ms, and the worst drain is 1.49 ms.
     - minor
     - The drain bound, the no-skip rule and the time-out are derived from
       85.6 MB/s.
     - ``test_record_drain_takes_1_44_ms_beside_replay`` (model) and the
       ``deadline_line_rate`` scenario, whose worst header and bandwidth are
       reported beside the derivation
   * - L4
     - The hue centre was defined both from the plateau and from the points
       where the weight reaches zero. For the red window with plateau 240 to
       8 and slopes 16 and 64, the weight reaches zero at 224 and 12, whose
       centre is 246, while the plateau centre is 252, so two readings differ
       by 6 in every offset.
     - minor
     - The centre is taken from the plateau limits ``lo`` and ``hi`` of the
       hue window register only.
     - the R11 tests above, all three with slopes 16 and 64
