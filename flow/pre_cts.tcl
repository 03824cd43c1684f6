# Macro clock pins off the tree

# Disconnect every macro clock pin, so that the tree builder leaves the macros out of
# the register trees. The post-tree script hangs each macro on the leaf of its anchor
# register, so that a macro and its driving registers see one clock arrival.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[odb::dbStringProperty_find $inst dromore_clock_anchor] eq "NULL"} {
    error "macro [$inst getName] has no clock anchor from scan stitching"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "pre-cts: $detached macro clock pins detached"

# Cluster the clock gates like the flops
# The tree builder puts clock gates on a tree of their own and by default clusters
# them four at a time within 333 um. In run 8 one buffer so drove four flow-table
# clock gates 100 um away, at 465 ps of slew.
set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 30
