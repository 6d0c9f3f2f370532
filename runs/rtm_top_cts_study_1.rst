rtm_top clock tree study 1: where the register latency comes from
=================================================================

1. Run
------

The tree step of flow/top/cts.tcl (commit bdaecf1) was repeated on
placement 9 in a copy of the project, up to clock_tree_synthesis and
the detailed_placement after it, with no hanging of tiles and SRAMs and
no repair. Each trial took 3.4 to 5 minutes on 4 threads. The register
latency is measured as register_latencies in flow/top/clock_report.tcl
measures it, over the 21,387 registers of clk.

2. Cause
--------

Once the tiles and SRAM gates are detached, the port net holds 621
ungated registers and 56 clock gates, and the tree builder puts the
gates on one H-tree and the registers on another. The gate tree reaches
every gate at nearly the same time, which the gates at the west edge
set, so a gate near the root waits as long (u_select_north's role gate
is reached at 412 ps after a 120 um detour). Six gates drive 1,184 to
2,248 registers over most of the die, and each adds a second die-wide
tree of 330 to 370 ps. The balancer then pads every subtree up to the
latest (u_feeder_south's window gate, 788 ps with no padding), with 143
delay buffers, 16 of them ahead of the ungated registers. Splitting the
gates by place changed nothing because the builder already moves each
gate to its registers and clones far-apart groups.

Skew comes from a few far leaves, which the default unbalance ratio of
0.6 hands to a branch across the die (tile_reset[4] at 965 ps over
400 um of repeaters), and from the spread inside each wide subtree
(125 to 145 ps). About 135 tree cells land on SRAMs, and the
legalisation after the tree moves them by up to 50 um.

3. Result
---------

Three changes shorten the tree: a root branch of its own for the gates
whose registers span 400 um or more (seven gates), with the gates moved
to the middle of their registers and legalised before the tree;
-clustering_unbalance_ratio 1.0; and SLVT clock buffers. The table
gives the figures after the stage's own detailed_placement (latency
min/p5/mean/p95/max and skew, in ps; setup at SS, hold at FF).

=========  ==========================  ==========================  ======  ======
Trial      SS latency, skew            FF latency, skew            Setup   Hold
=========  ==========================  ==========================  ======  ======
base       713/746/800/860/981, 268    458/489/523/574/666, 208    -374.0  -189.4
proposed   617/670/723/775/844, 227    433/472/507/545/606, 173    -232.8  -157.4
=========  ==========================  ==========================  ======  ======

The base row equals the tree step of rtm_top_cts_1. Alone, SLVT
buffers took 73 ps off the mean but left the skew at 254 ps; the
unbalance ratio took 89 ps off the latest ungated register.

4. Not run or not checked
-------------------------

-macro_clustering_size 1 with a 20 um diameter stopped with ORD-2008.
Gathering fifteen gates at one point left about 8,400 registers
unclocked (the builder keeps one sink per place), so that trial is
void. -macro_clustering_max_diameter 100 took 14 ps off the mean but
lost 38 ps of setup at the tree step. -no_insertion_delay,
-balance_levels, -distance_between_buffers and set_cts_config were
not run. The rest of the stage (tiles and SRAMs hung, repair) has not
run with the change, so its final slack, hold buffer count, the enable
paths of the moved gates and the leakage of about 6,000 SLVT clock
cells are unknown.

5. Proposed block
-----------------

The Clock tree section of flow/top/cts.tcl, from its title to the
clock_tree_synthesis call, becomes the following; the rest of the
stage is unchanged.

.. code-block:: tcl

   # ------------------------------------------------------------------
   # Clock tree
   # ------------------------------------------------------------------

   # Repair after the tree has stopped with ODB-0445 on the tree's
   # non-default rules, so the tree is built without them.
   repair_clock_inverters

   # The tree builder hangs all clock gates on one H-tree, which reaches a
   # gate at the die centre as late as one at the edge. Gates whose
   # registers span 400 um or more (width plus height) get a root branch of
   # their own, so that their die-wide subtrees start earlier, and all
   # other sinks get a second branch. The builder moves a gate to the
   # middle of its registers only on the port net, so that is done here.
   proc sink_box {net} {
     set box {}
     foreach iterm [$net getITerms] {
       if {[$iterm isOutputSignal]} continue
       lassign [pin_location $iterm] x y
       if {![llength $box]} {
         set box [list $x $y $x $y]
       }
       lassign $box x0 y0 x1 y1
       set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
     }
     return $box
   }

   proc root_branch {name pins} {
     set block [ord::get_db_block]
     set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
     set net [odb::dbNet_create $block ${name}_net]
     $net setSigType CLOCK
     set sum_x 0
     set sum_y 0
     foreach iterm $pins {
       lassign [pin_location $iterm] x y
       incr sum_x $x
       incr sum_y $y
       $iterm disconnect
       $iterm connect $net
     }
     [$buffer findITerm A] connect [[$block findBTerm clk] getNet]
     [$buffer findITerm Y] connect $net
     $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
     $buffer setPlacementStatus PLACED
   }

   set wide_span  400.0
   set wide_pins  {}
   set other_pins {}
   foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
     if {[$iterm isOutputSignal]} continue
     set inst [$iterm getInst]
     if {[string match ICG* [[$inst getMaster] getName]]} {
       lassign [sink_box [[$inst findITerm GCLK] getNet]] x0 y0 x1 y1
       $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
       $inst setPlacementStatus PLACED
       if {[ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]] >= $wide_span} {
         lappend wide_pins $iterm
         continue
       }
     }
     lappend other_pins $iterm
   }
   root_branch clock_root_wide $wide_pins
   root_branch clock_root_rest $other_pins
   puts "root branches: [llength $wide_pins] wide gates, [llength $other_pins] other sinks"

   # The gates and branch buffers land on other cells and on SRAMs. They
   # are legalised before the tree is built, or the placement after the
   # tree moves them by up to 50 um and unbalances the two branches.
   detailed_placement

   # At the default unbalance ratio of 0.6 the H-tree gave a few leaves to
   # a branch across the die, reached over 400 um of repeaters. At 1.0
   # each branch takes the sinks nearest to it.
   clock_tree_synthesis \
     -root_buf BUFx16f_ASAP7_75t_SL \
     -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
     -sink_clustering_enable \
     -clustering_unbalance_ratio 1.0 \
     -repair_clock_nets \
     -apply_ndr none
