..
   ------------------------------------------------------------------
   design_review.rst    Review findings and the tests that cover them
   ------------------------------------------------------------------

=========================================
Allemande-RTM Wave Propagator: Review
=========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part
in it, working concrete cases through it. A second reading of the plan
added six cases (S1 to S6). The table below gives each finding, its
severity, the fix taken into the specification, and the test or run
that covers it. Bench runs are named by their plusargs (``rtm_top_tb
+test=starve``), and model tests by their pytest name.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A stall in the cycle after an SRAM read loads the next step into
       the role registers and misaligns the window with the auxiliary
       stream.
     - serious
     - A frozen front end holds every SRAM read (``ce_in`` and address
       kept), and role registers load only when the front end moves
       (specification 4.3).
     - ``rtm_top_tb +test=random`` (three seeds, 1-on-1-off and
       single-cycle stalls on every stream), ``rtm_tile_tb +test=stalls``
   * - R2
     - The look-ahead is masked at row group 11, so the first words of the
       next plane lack their x and z neighbours, or a preload costs
       4 cycles a plane.
     - serious
     - The look-ahead follows the issue order into the next plane, and
       into the next pass when it follows directly (4.1, 4.4).
     - ``rtm_top_tb +test=workload`` (bit-exact, ``points_per_cycle``)
   * - R3
     - With the write starved, compute reads a word before it is written,
       or a write and a held read meet in one SRAM.
     - serious
     - Issue of row group g waits for row group g of the newest plane that
       it needs; a write waits for the last read of the old occupant and
       for any cycle in which its SRAM is read (4.2).
     - ``rtm_top_tb +test=starve``, with the assertion in
       ``rtm_plane_buffers`` that no SRAM sees a read and a write in one
       cycle, active in every run
   * - R4
     - Rounding the whole update breaks the exact reversal of the rebuild.
     - serious
     - V·L is rounded on its own, and the rest of the update is exact
       (2.3).
     - ``test_model.py::test_rebuild_reverses_forward``, the negative
       case ``test_rebuild_check_catches_whole_update_rounding``,
       ``rtm_top_tb +test=fwd_rebuild``
   * - R5
     - A core reset never reaches clock-gated flops, so stale valid flags
       survive it.
     - serious
     - Every clock-gate wrapper ORs the synchronised reset into its
       enable (``rtm_clock_gate``), and valid flags sit behind the
       pipeline's own gate.
     - ``rtm_tile_tb +test=reset``, ``rtm_top_tb +test=core_reset``; the
       four-state reset simulation is part of the layout work and has
       not run yet
   * - R6
     - A reset of one domain alone creates a phantom start or loses the
       configuration of a running pass.
     - serious
     - The core copies the configuration on the synchronised start; the
       reset hand-shakes of 6.5; a core reset aborts and flags the error,
       a ring reset leaves the passes running.
     - ``rtm_top_tb +test=core_reset``, ``rtm_top_tb +test=ring_reset``
   * - R7
     - With N = 4 the fill never completes, a short rebuild never fills
       the staging, and N = 0 never ends.
     - serious
     - Fill of min(5, N) planes, N = 0 refused with the error flag, and
       beat reservation per word (4.5, 6.3).
     - ``rtm_top_tb +test=small`` (N = 1, 4, 5 and a rebuild with
       N = 2), ``rtm_top_tb +test=queue`` (N = 0 refused)
   * - R8
     - One source point per bump reads 2.8 to 4.2% of drop at the top
       alone.
     - serious
     - Shares of 0.5% for the tile and 2.5% for the top; bumps modelled
       as the points where the M9 straps cross their pad; a clock gate
       per SRAM (8.3).
     - sign-off ``ir``: the tile drops 0.39% fed at its M6 pins
       (rtm_tile_signoff_2); the top with the bump model has not run,
       since it is not routed
   * - R9
     - The top's cell estimate is below its own select structure.
     - serious
     - The planned size is corrected from the first synthesis (9).
     - first synthesis of ``rtm_top``, cells counted per unit (README and
       runs/)
   * - M1
     - A word held by a stall leaves more than 16 cycles after its input
       registers.
     - minor
     - The tile has no stall of its own, and latency is counted in
       advancing cycles (5).
     - ``rtm_tile_tb`` in every run: each word must take exactly 16
       advancing cycles
   * - M2
     - The fill is not overlapped, so each pass pays 3,840 cycles.
     - minor
     - One queued next pass, written into the buffers that the running
       pass releases (4.6).
     - ``rtm_top_tb +test=workload``
   * - M3
     - The operand count was 937.
     - minor
     - 931 data bits (interface 2).
     - the tile's port list in ``rtl/rtm_tile.sv``
   * - M4
     - The rounded weights sum to −1, so a constant field gives a
       non-zero Laplacian.
     - minor
     - Centre −69972 (2.3).
     - ``test_model.py::test_weights_sum_to_zero``,
       ``test_model.py::test_constant_field_gives_zero_laplacian``, the constant
       fields in ``tests/cases/tile``
   * - M5
     - A forward pass followed by a rebuild can lose the save tail.
     - minor
     - Done follows the last save beat, and the rebuild waits for an
       empty save staging (4.4, 4.6).
     - ``rtm_top_tb +test=save_stall``
   * - M6
     - A read-path fallback register per buffer holds one row, not three.
     - minor
     - Role registers in the middle of each feeder band; the fallback is
       costed at 7,680 flops (8.1).
     - timing of the SRAM read path at SS: +18.2 ps placed with ideal
       clocks in rtm_top_place_9, −146.0 ps after the clock tree in
       rtm_top_cts_1 (estimates); its routed slack has not run
   * - M7
     - Free-running SRAM clocks and a broadcast write bus add about
       100 mW.
     - minor
     - A clock gate per SRAM and one write-data register per buffer
       (4.3).
     - sign-off ``power`` on the workload, after routing; not run yet
   * - S1
     - After 10 words of plane 5 the source pauses for more than 768
       cycles; compute holds a read in the SRAM that the next write needs,
       and waits for that write.
     - serious
     - Issue of a row group waits until that whole row group of the
       newest plane is written (4.2).
     - ``rtm_top_tb +test=starve`` (that exact pause)
   * - S2
     - A queued pass that cannot start holds ``advance`` low and freezes
       the last results of the running pass, so the save staging never
       empties or the next wavefield never comes.
     - serious
     - The back end drains with empty slots whenever the front end
       waits; the decision to continue into the next pass is taken at
       word (11, 60) of the last plane, and a forward pass is never
       continued into a rebuild (4.4).
     - ``rtm_top_tb +test=save_stall``, ``rtm_top_tb +test=small``
       (three passes whose wavefields are each sent only after the done
       of the pass before)
   * - S3
     - A static image shift gives the words of one pass the shift of the
       next when two receiver passes follow without a gap.
     - serious
     - The shift is registered with the operands and travels with the
       word; each converter takes the scale of its word's pass (2.4).
     - ``rtm_tile_tb +test=stalls`` (shift changes word by word),
       ``rtm_top_tb +test=workload`` (two receiver passes of different
       scales)
   * - S4
     - Loading a toggle from the other domain's at reset creates false
       start and done events, and both toggles are undefined at power-up.
     - serious
     - Toggles reset to 0 only after the far side has disabled its
       detector, and each receiver reloads its last-seen value while
       either domain is in reset (6.5).
     - ``rtm_top_tb +test=core_reset``, ``rtm_top_tb +test=ring_reset``
   * - S5
     - Two done events within one ring period cancel in a single toggle.
     - serious
     - Done events are counted in the core and sent one at a time, each
       after the ring side has acknowledged the previous (4.6, 6.4).
     - ``rtm_top_tb +test=save_stall`` (a forward pass held at its save
       tail with a one-plane receiver pass behind it, so that both done
       events fall together; DONE_COUNT must read 2)
   * - S6
     - A start while one pass runs and one is queued has no defined
       outcome.
     - minor
     - A queue-full status bit; such a start is refused with the error
       flag and both passes unchanged (6.3).
     - ``rtm_top_tb +test=queue``
