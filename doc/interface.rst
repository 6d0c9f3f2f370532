..
   ------------------------------------------------------------------
   interface.rst    Ports, registers and ordering rules
   ------------------------------------------------------------------

=========================================
Allemande-RTM Wave Propagator: Interfaces
=========================================

1. Top ports
============

Every stream is valid/ready on ``clk``. A word transfers at a rising edge
of ``clk`` at which valid and ready are both high. A source must hold its
valid and data until the transfer, and a sink may change ready at any
time. Every ready of ``rtm_top`` is driven from a register. Word formats
and order are given in Section 3 of the specification.

The following table lists the ports of ``rtm_top``.

====================  ====  ====  =====================  =============  ==========================
Port                  Dir   Bits  Edge                   Budget (func)  Function
====================  ====  ====  =====================  =============  ==========================
``clk``               in    1     N                                     core clock, 0.909 ns
``rst_n``             in    1     N                                     core reset, active low
``ring_clk``          in    1     N                                     ring clock, 10 ns
``ring_rst_n``        in    1     N                                     ring reset, active low
``wf_in_valid``       in    1     W                      410 ps         wavefield P(t)
``wf_in_ready``       out   1     W                      410 ps
``wf_in_data``        in    256   W                      410 ps
``aux_in_valid``      in    1     W                      410 ps         previous value, velocity,
``aux_in_ready``      out   1     W                      410 ps         taper
``aux_in_data``       in    512   W                      410 ps
``img_in_valid``      in    1     W                      410 ps         image and source
``img_in_ready``      out   1     W                      410 ps         (receiver pass)
``img_in_data``       in    512   W                      410 ps
``restore_in_valid``  in    1     W                      455 ps         edge strip
``restore_in_ready``  out   1     W                      455 ps         (rebuild pass)
``restore_in_data``   in    128   W                      455 ps
``wf_out_valid``      out   1     E                      410 ps         result P(t+1)
``wf_out_ready``      in    1     E                      410 ps
``wf_out_data``       out   256   E                      410 ps
``img_out_valid``     out   1     E                      410 ps         image (receiver pass)
``img_out_ready``     in    1     E                      410 ps
``img_out_data``      out   256   E                      410 ps
``save_out_valid``    out   1     E                      455 ps         edge strip
``save_out_ready``    in    1     E                      455 ps         (forward pass)
``save_out_data``     out   128   E                      455 ps
``ring_in_valid``     in    1     N                      4 ns           configuration ring
``ring_in_ready``     out   1     N                      4 ns           (``ring_clk``)
``ring_in_data``      in    32    N                      4 ns
``ring_out_valid``    out   1     N                      4 ns
``ring_out_ready``    in    1     N                      4 ns
``ring_out_data``     out   32    N                      4 ns
``scan_en``           in    1     N                                     scan shift enable
``scan_in``           in    9     N (chains 0–3 and 8),                 chains 0–7 ``clk``, 8 ``ring_clk``
                                  S (chains 4–7)
``scan_out``          out   9     N (chains 0–3 and 8),
                                  S (chains 4–7)
====================  ====  ====  =====================  =============  ==========================

2. Tile ports
=============

The tile samples every operand, ``op_pass`` and ``cfg_image_shift`` in
its input registers in a cycle in which ``advance`` is high, and presents
the result in its output registers exactly 16 advancing cycles later.
While ``advance`` is low every stage holds. The following table lists the
ports of ``rtm_tile``.

=====================  ====  =====  =====  ==============================================
Port                   Dir   Bits   Edge   Function
=====================  ====  =====  =====  ==============================================
``clk``                in    1      S      core clock
``rst_n``              in    1      S      synchronised core reset, active low
``advance``            in    1      S      pipeline enable
``cfg_image_shift``    in    6      S      image shift of the word
``scan_en``            in    1      S      scan shift enable
``scan_in``            in    4      S      scan chains
``scan_out``           out   4      N
``op_valid``           in    1      S      the operand word is valid
``op_pass``            in    2      S      pass type of the word
``op_center``          in    32     S      centre value C
``op_x``               in    256    S      x neighbours, −4..−1 then +1..+4
``op_y``               in    256    S      y neighbours, as op_x
``op_z``               in    256    S      z neighbours, as op_x
``op_prev``            in    32     S      P(t−1)
``op_vel``             in    16     S      V
``op_taper``           in    16     S      T
``op_source``          in    32     S      S (receiver pass, else 0)
``op_image``           in    32     S      I_fixed (receiver pass, else 0)
``res_valid``          out   1      N      result valid
``res_wave``           out   32     N      W
``res_image``          out   32     N      I_new
=====================  ====  =====  =====  ==============================================

Neighbour k of a group sits at bits [32i+31:32i] with i = 0..3 for
distances −4, −3, −2, −1 and i = 4..7 for +1, +2, +3, +4. The data bits
of the operands add up to 931. After ``rst_n`` every valid flag of the
pipeline is 0, so ``res_valid`` stays low until 16 advancing cycles after
the first valid operand.

3. Registers
============

The ring registers are given in Section 6.2 of the specification.

4. Outcomes where requests meet
===============================

The following table gives the outcome wherever two requests can meet on
one address or resource.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
write and read of one plane SRAM                 never in one cycle: the write waits one cycle
                                                 for every cycle in which the SRAM is read or
                                                 holds a read
read of a word not yet written                   never: issue of row g waits for the row group
                                                 of the newest plane that it needs
write into a buffer still being read             never: the write waits until the old
                                                 occupant's word has been read for the last time
two staging writes to one bank                   never: beats b and b + 1 go to different banks
staging read and write of one bank               the read goes first, the write waits one cycle
ring write during a pass                         changes the ring registers only; the running
                                                 and queued passes keep their copies
ring read of STATUS during a done event          the order is free: the read returns the value
                                                 before or after the event
W1C clear of done or error in its event cycle    the event wins: the flag stays set, and
                                                 DONE_COUNT counts a done event
start with N = 0 or pass type 3                  refused, error flag set, nothing else changes
start with image shift outside 0..63             refused, error flag set
start while one pass runs                        the pass is queued. It follows without a gap
                                                 when it meets the conditions of Section 4.4 of
                                                 the specification at word (11, 60) of the last
                                                 plane. Otherwise it starts after the running
                                                 pass drains, with four priming slots
start while two passes are outstanding           refused, error flag set, both passes unchanged
start before the core has seen the last start    refused, error flag set (allow 4 ring cycles
                                                 between the data words of the two START
                                                 writes)
start while the core is in reset                 refused, error flag set
core reset during a pass                         both passes abort, error flag set, busy clears,
                                                 no done event, every core ready and valid low
                                                 from the fourth rising edge of ``clk`` after
                                                 ``rst_n`` falls until the reset ends
ring reset during a pass                         registers and status reset, passes finish,
                                                 their done events set done
transfer in the first cycle after a reset        accepted: aux_in and img_in from the fourth
                                                 rising edge of ``clk`` after ``rst_n`` rises,
                                                 ring_in from the fourth rising edge of
                                                 ``ring_clk`` after ``ring_rst_n`` rises, and
                                                 wf_in and restore_in once a pass that needs
                                                 them is started
wf_in beyond the passes started                  not accepted: wf_in_ready is low until the
                                                 next start
aux_in or img_in beyond the passes started       accepted while the input skid (two words) and
                                                 the issue register (one word) have room,
                                                 used by the next pass
restore_in beyond the rebuilds started           not accepted
two done events close together                   reported one at a time, in pass order
===============================================  ===============================================

5. Integration
==============

The tile latency is 16 cycles of ``clk`` with ``advance`` high, equal in
all eight tiles. Each stream source must send the words of a started pass
without waiting for an output of the block, except that the wavefield of
a pass may wait for the done of the pass before it.
