diff --git a/design.json b/design.json
index ecd2dc7..ea5147d 100644
--- a/design.json
+++ b/design.json
@@ -57,8 +57,8 @@
       "+test=random +seed=7",
       "+test=fill",
       "+test=turns",
-      "+test=stream",
-      "+test=opening"
+      "+test=stream +seed=19",
+      "+test=opening +seed=100"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/blu_slice.json b/designs/blu_slice.json
index 88f632b..fa5d052 100644
--- a/designs/blu_slice.json
+++ b/designs/blu_slice.json
@@ -44,8 +44,8 @@
       "+test=random +seed=7",
       "+test=fill",
       "+test=turns",
-      "+test=stream",
-      "+test=opening"
+      "+test=stream +seed=19",
+      "+test=opening +seed=100"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/flow/blu/clock_leaves.tcl b/flow/blu/clock_leaves.tcl
new file mode 100644
index 0000000..fcc9fd6
--- /dev/null
+++ b/flow/blu/clock_leaves.tcl
@@ -0,0 +1,87 @@
+# LEAF BALANCE
+# The tree builder balances its branches by their depth, not by the wire below them. A leaf
+# buffer far from its branch buffer sees the clock late: in release 1.1's second layout the
+# south strip's leaves hang on branch buffers in the north strip, up to 180 um away behind a
+# repeater that the clock net repair added, and their registers came 465 to 494 ps at SS
+# against 401 to 447 ps in the north. Each leaf buffer whose registers come, on average,
+# more than `window` ps before the latest leaf's at the start gets a buffer in front of its
+# input, one a round, until no leaf is that early or `rounds` rounds are done. A register belongs to the
+# leaf that drives the clock input of its gate or group buffer. Needs propagated clocks, the
+# sign-off's arrival procedures and a placement to estimate from.
+proc clock_balance_leaves {leaf_pattern master_name window rounds} {
+  set block [ord::get_db_block]
+  set units [$block getDbUnitsPerMicron]
+  set total 0
+  for {set round 1} {$round <= $rounds} {incr round} {
+    estimate_parasitics -placement
+    set all [::clock_arrival::latencies [::clock_arrival::macros]]
+    set leaves {}
+    dict for {clock pins} $all {
+      dict for {pin corners} $pins {
+        if {![dict exists $corners slow]} {
+          continue
+        }
+        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
+          continue
+        }
+        set group [scan_net_driver [$iterm getNet]]
+        if {$group eq "NULL"} {
+          continue
+        }
+        set input NULL
+        foreach candidate [$group getITerms] {
+          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
+            set input $candidate
+            break
+          }
+        }
+        if {$input eq "NULL"} {
+          continue
+        }
+        set leaf [scan_net_driver [$input getNet]]
+        if {$leaf eq "NULL" || ![string match $leaf_pattern [$leaf getName]]} {
+          continue
+        }
+        dict lappend leaves [$leaf getName] [expr {[dict get $corners slow] * 1e12}]
+      }
+    }
+    if {[dict size $leaves] == 0} {
+      utl::error FLW 452 "no register hangs on a leaf buffer named $leaf_pattern"
+    }
+    set means {}
+    dict for {name values} $leaves {
+      dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
+    }
+    # The latest leaf of the first round is the target: a stage can take a leaf past it, and a
+    # target taken again each round would then run ahead of the stages.
+    if {$round == 1} {
+      set latest [tcl::mathfunc::max {*}[dict values $means]]
+    }
+    set early {}
+    dict for {name mean} $means {
+      if {$mean < $latest - $window} {
+        lappend early $name
+      }
+    }
+    utl::info FLW 453 [format "leaf balance round %d: %d leaves, means %.1f to %.1f ps at SS, %d more than %.1f ps before %.1f ps" \
+      $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
+      [llength $early] $window $latest]
+    if {[llength $early] == 0} {
+      break
+    }
+    foreach name $early {
+      set leaf [$block findInst $name]
+      set input [$leaf findITerm A]
+      lassign [$leaf getLocation] x y
+      set index $total
+      while {[$block findInst blu_leaf_delay_$index] ne "NULL" || [$block findNet blu_leaf_delay_${index}_net] ne "NULL"} {
+        incr index
+      }
+      clock_insert_stage [list $input] $master_name blu_leaf_delay_$index \
+        [expr {double($x) / $units}] [expr {double($y) / $units}]
+      incr total
+    }
+  }
+  utl::info FLW 454 "leaf balance: $total buffers in front of early leaves"
+  return $total
+}
diff --git a/flow/blu/config.mk b/flow/blu/config.mk
index c9ca7d1..4ae9104 100644
--- a/flow/blu/config.mk
+++ b/flow/blu/config.mk
@@ -87,8 +87,11 @@ export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
 export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
 export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
 # Only the net from the clock pin gets a tree. The split gates and register groups below it
-# drive their registers directly.
-export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets clk
+# drive their registers directly. Clusters hold 10 sinks at most: with the default, the
+# builder hung 20 leaves of the west strip on one buffer 145 um east of them in release
+# 1.1's placement, and 1,637 registers came 75 ps late (553.9 ps against 457 at most).
+export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -repair_clock_nets \
+	-buf_list {$(CTS_BUF_LIST)} -clk_nets clk
 
 # ROUTING
 export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
diff --git a/flow/blu/cts_repair.tcl b/flow/blu/cts_repair.tcl
index e0a53f4..02c012c 100644
--- a/flow/blu/cts_repair.tcl
+++ b/flow/blu/cts_repair.tcl
@@ -79,6 +79,63 @@ unset_clock_latency [get_pins u_slice*/clk]
 set ::clock_tree_built 1
 source $::env(BLU_SDC)
 set_propagated_clock [all_clocks]
+source [file join [file dirname [info script]] slice_budget.tcl]
+::blu::slice_output_budget 560.0 15.0
+estimate_parasitics -placement
+
+# LEAVES
+# Leaves that the builder left early get buffers in front (clock_balance_leaves), so that the
+# leaves' means come within 20 ps of the latest at SS before the port registers and the
+# slices are set to the mean. On release 1.1's second placement the leaves' means spread from
+# 404.7 to 492.2 ps; in a trial with a 25 ps window four rounds of 176 buffers brought them to
+# 466.9 to 491.5 ps, and the registers to 449 to 513 ps but for the synchronizer.
+source [file join [file dirname [info script]] clock_leaves.tcl]
+clock_balance_leaves clkbuf_leaf_* BUFx4_ASAP7_75t_L 20.0 8
+
+# The synchronizer hangs one level up (above), and the leaves' buffers bring the mean later.
+# Where its flops then come more than 35 ps before the mean at SS, BUFx12 stages in front of
+# its register group bring them back, one at a time and at most three, by the ECO's rule.
+set sync_group [scan_net_driver [[[$block findInst {u_reset_sync/second_stage$_DFF_P_}] findITerm CLK] getNet]]
+set units [$block getDbUnitsPerMicron]
+for {set stage 0} {$stage < 3} {incr stage} {
+    estimate_parasitics -placement
+    # The mean first: it brings the timing up to date, which at_vertex does not.
+    set mean_ps [mean_clock_arrival clk slow]
+    set sync_vertex [lindex [[get_pins {u_reset_sync/second_stage$_DFF_P_/CLK}] vertices] 0]
+    set sync_ps [expr {[dict get [::clock_arrival::at_vertex $sync_vertex rise] clk slow] * 1e12}]
+    utl::info FLW 455 [format "reset synchronizer clock at %.1f ps, mean %.1f ps" $sync_ps $mean_ps]
+    if {$mean_ps - $sync_ps <= 35.0} {
+        break
+    }
+    lassign [$sync_group getLocation] x y
+    clock_insert_stage [list [$sync_group findITerm A]] BUFx12_ASAP7_75t_L blu_reset_sync_clock_$stage \
+        [expr {double($x) / $units}] [expr {double($y) / $units}]
+}
+
+# The ROB banks hang on copies of register group buffers, a level below the leaves, and in the
+# trial above their clock pins came 506 to 536 ps at SS, the latest sinks of the die. A copy
+# whose bank comes more than 30 ps after the mean hangs one level up, on its leaf's input.
+estimate_parasitics -placement
+set mean_ps [mean_clock_arrival clk slow]
+set raised 0
+foreach inst $::blu::robs {
+    set vertex [lindex [[get_pins [$inst getName]/wclk] vertices] 0]
+    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
+    if {$arrival - $mean_ps <= 30.0} {
+        continue
+    }
+    set copy [scan_net_driver [[$inst findITerm wclk] getNet]]
+    set leaf [scan_net_driver [[$copy findITerm A] getNet]]
+    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
+        continue
+    }
+    set up [[$leaf findITerm A] getNet]
+    [$copy findITerm A] disconnect
+    [$copy findITerm A] connect $up
+    incr raised
+}
+utl::info FLW 456 "$raised ROB clock copies more than 30 ps after the mean hang one level up"
+detailed_placement
 estimate_parasitics -placement
 
 # PORT REGISTERS
diff --git a/flow/blu/eco.tcl b/flow/blu/eco.tcl
index 3d49c22..2e4b403 100644
--- a/flow/blu/eco.tcl
+++ b/flow/blu/eco.tcl
@@ -1,6 +1,11 @@
 # NET NAMES
 source [file join [file dirname [info script]] names.tcl]
 
+# SLICE OUTPUT BUDGET
+# As after the tree (slice_budget.tcl), on sign-off's extraction.
+source [file join [file dirname [info script]] slice_budget.tcl]
+::blu::slice_output_budget 560.0 15.0
+
 # RESET SYNCHRONIZER CLOCK
 # The synchronizer's output gates desc_ready and l1_req_valid, so its flops are port registers
 # and must stay within 44 ps of the mean arrival. Where they come more than 35 ps early at SS,
diff --git a/flow/blu/eco_in_place.tcl b/flow/blu/eco_in_place.tcl
new file mode 100644
index 0000000..3c63058
--- /dev/null
+++ b/flow/blu/eco_in_place.tcl
@@ -0,0 +1,74 @@
+# IN-PLACE PASSES (the ECO's second to fourth)
+# A pass on the routed database of the pass before finds that pass's buffers under the names
+# that eco.tcl gives them. The reset synchronizer's clock stage (eco.tcl, RESET SYNCHRONIZER
+# CLOCK) is renamed first, with a number, so that eco.tcl can insert another under its name
+# where the synchronizer still comes more than 35 ps early. In release 1.1's second build the
+# first pass put one stage in front of the synchronizer (365.0 ps against a mean of 432.0 ps),
+# the second found it at 387.7 ps against 433.7 ps, and eco.tcl's insert then stopped on the
+# name in use.
+set block [ord::get_db_block]
+set stage [$block findInst eco_reset_sync_clock]
+if {$stage ne "NULL"} {
+  set index 1
+  while {[$block findInst eco_reset_sync_clock_$index] ne "NULL"
+         || [$block findNet eco_reset_sync_clock_${index}_net] ne "NULL"} {
+    incr index
+  }
+  $stage rename eco_reset_sync_clock_$index
+  set net [$block findNet eco_reset_sync_clock_net]
+  if {$net ne "NULL"} {
+    $net rename eco_reset_sync_clock_${index}_net
+  }
+  utl::info FLW 457 "the reset synchronizer's clock stage of an earlier pass is now eco_reset_sync_clock_$index"
+}
+
+# A further stage would have to be legalized among cells that an in-place pass keeps locked,
+# and in the second 1.1 build it could not be (DPL-0033 beside the synchronizer's group in
+# the die's south-west corner). Where the synchronizer still comes more than 35 ps before the
+# mean, its chain of stages hangs one level down instead, on the output of the nearest leaf
+# buffer, which moves no cell. The timing is brought up to date after the change, so that
+# eco.tcl's rule reads the synchronizer where it now is.
+set mean_ps [mean_clock_arrival clk slow]
+set sync_vertex [lindex [[get_pins {u_reset_sync/second_stage$_DFF_P_/CLK}] vertices] 0]
+set sync_ps [expr {[dict get [::clock_arrival::at_vertex $sync_vertex rise] clk slow] * 1e12}]
+if {$mean_ps - $sync_ps > 35.0} {
+  set head [scan_net_driver [[[$block findInst {u_reset_sync/second_stage$_DFF_P_}] findITerm CLK] getNet]]
+  while {1} {
+    set driver [scan_net_driver [[$head findITerm A] getNet]]
+    if {$driver eq "NULL" || ![regexp {^(blu|eco)_reset_sync_clock} [$driver getName]]} {
+      break
+    }
+    set head $driver
+  }
+  lassign [$head getLocation] head_x head_y
+  set nearest NULL
+  set best 1e18
+  foreach inst [$block getInsts] {
+    if {![string match clkbuf_leaf_* [$inst getName]]} {
+      continue
+    }
+    set out [$inst findITerm Y]
+    if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
+      continue
+    }
+    lassign [$inst getLocation] x y
+    set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
+    if {$distance < $best} {
+      set best $distance
+      set nearest $inst
+    }
+  }
+  if {$nearest eq "NULL"} {
+    utl::error FLW 458 "no leaf buffer found to hang the reset synchronizer's clock on"
+  }
+  set input [$head findITerm A]
+  set from [[$input getNet] getName]
+  $input disconnect
+  $input connect [[$nearest findITerm Y] getNet]
+  set mean_after [mean_clock_arrival clk slow]
+  set sync_after [expr {[dict get [::clock_arrival::at_vertex $sync_vertex rise] clk slow] * 1e12}]
+  utl::info FLW 459 [format "reset synchronizer at %.1f ps against a mean of %.1f ps: [$head getName] moved from %s to [[[$nearest findITerm Y] getNet] getName], now %.1f ps against %.1f ps" \
+    $sync_ps $mean_ps $from $sync_after $mean_after]
+}
+
+source [file join [file dirname [info script]] eco.tcl]
diff --git a/flow/blu/eco_ports.tcl b/flow/blu/eco_ports.tcl
index 3209648..365a204 100644
--- a/flow/blu/eco_ports.tcl
+++ b/flow/blu/eco_ports.tcl
@@ -6,10 +6,10 @@
 # register arrives about 6 ps before the ECO's, so its inputs hold 6 ps less, and 34 inputs
 # from the L1 missed hold by up to 1.5 ps at sign-off after the ECO saw them at +4 ps.
 #
-# This pass first does what every pass does (eco.tcl), and then gives every port delay
+# This pass first does what every in-place pass does (eco_in_place.tcl), and then gives every port delay
 # that has a reference pin a copy for the register that sign-off chooses at each corner,
 # with -add_delay, so that each port is judged against the worst of the references.
-source [file join [file dirname [info script]] eco.tcl]
+source [file join [file dirname [info script]] eco_in_place.tcl]
 
 # The register nearest the mean at one corner: at_mean_arrival's ranking, with one corner.
 proc ::blu::corner_reference {clock corner} {
diff --git a/flow/blu/slice_budget.tcl b/flow/blu/slice_budget.tcl
new file mode 100644
index 0000000..c04c72a
--- /dev/null
+++ b/flow/blu/slice_budget.tcl
@@ -0,0 +1,23 @@
+# SLICE OUTPUT BUDGET (flow only)
+# The slice's SDC gives its lane_ outputs 560 ps of the period before the next edge for the
+# top's part of each path, counted from the mean clock arrival. Sign-off times the top on the
+# slice's views, where that budget does not show, and make flat judges it after layout. In
+# release 1.1's first layout a path from u_slice0/lane_valid into a station clock gate of the
+# shuffle, whose clock comes about 64 ps before the mean, needed 623.2 ps there while keeping
+# +88.8 ps of slack, so repair never saw it. Repair now sees the budget as an input delay on
+# the slices' lane_ pins, counted from the register nearest the mean like the top's port
+# budgets; the pins become extra start points, and the paths through them from the slices'
+# registers stay timed as before. The margin allows for the gap between the flow's mean
+# (top registers) and the flat check's (every register of the die).
+# Sourced after the SDC, once the tree is built.
+proc ::blu::slice_output_budget {budget margin} {
+    set pins [get_pins u_slice*/lane_*]
+    if {[llength $pins] == 0} {
+        utl::error FLW 450 "no slice lane_ pin found for the slice output budget"
+    }
+    set period [get_property [get_clocks clk] period]
+    set delay [expr {$period - $budget + $margin}]
+    set_input_delay {*}[at_mean_arrival clk] -max $delay $pins
+    utl::info FLW 451 [format "slice output budget: %d lane_ pins start %.1f ps after the mean arrival" \
+        [llength $pins] $delay]
+}
diff --git a/flow/blu_slice/pins.tcl b/flow/blu_slice/pins.tcl
index c7f3d5e..1e6225d 100644
--- a/flow/blu_slice/pins.tcl
+++ b/flow/blu_slice/pins.tcl
@@ -13,7 +13,12 @@ pins_place_group {rst_n scan_en test_mode} north M5 0.46 0.54
 for {set k 0} {$k < 4} {incr k} {
   pins_place_port "scan_in\[$k\]" north M5 [expr {(2 * $k + 1) / 8.0}]
 }
-pins_place_group {cmd_* seg_*} north M5 0.2 0.8
+pins_place_group {cmd_buf* cmd_height* cmd_index* cmd_mode* cmd_row_hi* cmd_row_lo* cmd_valid cmd_width* seg_*} north M5 0.2 0.8
+
+# The command's other and single bits came with the start hold, after the
+# pins above were fixed, so they take free tracks west of the group.
+pins_place_port cmd_other north M5 0.19
+pins_place_port cmd_single north M5 0.185
 
 # SOUTH EDGE
 pins_place_group lane_* south M5 0.2 0.8
diff --git a/mk/eco_top.mk b/mk/eco_top.mk
index 822350b..1d4f496 100644
--- a/mk/eco_top.mk
+++ b/mk/eco_top.mk
@@ -46,7 +46,7 @@ TOP_ECO_ORFS = $(TOP_ORFS) \
 # STAGE INPUTS
 $(TOP_ECO_DIR)/stamps/ECO.sha: FORCE
 	@mkdir -p $(@D)
-	@{ cat flow/lib/eco.tcl flow/blu/eco.tcl $(TOP_ECO_EXTRA_INPUTS) flow/blu/names.tcl flow/blu/clock_ports.tcl $(TOP_CONFIG) constraints/blu.sdc $(TOP_LIB_FILES) \
+	@{ cat flow/lib/eco.tcl flow/blu/eco.tcl $(TOP_ECO_EXTRA_INPUTS) flow/blu/names.tcl flow/blu/clock_ports.tcl flow/blu/slice_budget.tcl $(TOP_CONFIG) constraints/blu.sdc $(TOP_LIB_FILES) \
 	     $(addprefix $(TOP_ECO_SLICE_VIEWS)/,blu_slice.lef blu_slice_slow.lib blu_slice_fast.lib blu_slice.gds); \
 	   echo "$(TOP_DONT_USE) $(TOP_ECO_VT) $(abspath $(TOP_ECO_INPUT)) $(TOP_ECO_MARGINS)"; \
 	   { cat $(TOP_ECO_INPUT); grep -hv '^\*DATE' $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef; } | sha256sum; } \
@@ -71,7 +71,10 @@ top-parasitics: build/blu/final.done
 TOP_ECO_ROUTE_DIR := build/eco_top_route
 TOP_ECO_SWAP_DIR := build/eco_top_swap
 TOP_ECO_CLEAR_DIR := build/eco_top_clear
-TOP_ECO_IN_PLACE = TOP_ECO_REROUTE_ALL=0 TOP_ECO_SETUP_VT_ONLY=1
+# The in-place passes first rename the earlier passes' buffers that eco.tcl would add again
+# under the same name (flow/blu/eco_in_place.tcl).
+TOP_ECO_IN_PLACE = TOP_ECO_REROUTE_ALL=0 TOP_ECO_SETUP_VT_ONLY=1 \
+	TOP_ECO_LEVEL=flow/blu/eco_in_place.tcl TOP_ECO_EXTRA_INPUTS=flow/blu/eco_in_place.tcl
 TOP_ECO_LEVEL ?= flow/blu/eco.tcl
 TOP_ECO_EXTRA_INPUTS ?=
 .PHONY: top-eco-pass
@@ -89,7 +92,8 @@ top-eco:
 		--out build/signoff/blu_eco_clear
 	$(MAKE) top-eco-pass TOP_ECO_DIR=build/eco_top TOP_ECO_INPUT=$(TOP_ECO_CLEAR_DIR)/results/6_final.odb \
 		TOP_ECO_PARASITICS=build/signoff/blu_eco_clear/parasitics $(TOP_ECO_IN_PLACE) \
-		TOP_ECO_LEVEL=flow/blu/eco_ports.tcl TOP_ECO_EXTRA_INPUTS=flow/blu/eco_ports.tcl
+		TOP_ECO_LEVEL=flow/blu/eco_ports.tcl \
+		TOP_ECO_EXTRA_INPUTS="flow/blu/eco_ports.tcl flow/blu/eco_in_place.tcl"
 
 # ECO, GDS AND NETLIST
 top-eco-pass: $(TOP_ECO_DIR)/eco.done
diff --git a/mk/flow_top.mk b/mk/flow_top.mk
index 7552846..653ee99 100644
--- a/mk/flow_top.mk
+++ b/mk/flow_top.mk
@@ -50,7 +50,8 @@ TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) constraints/blu.sdc $(TOP_SLICE_LEF) $(TOP_S
 TOP_FLOORPLAN_INPUTS = $(TOP_LIB_FILES) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_FAST) \
 	$(addprefix flow/blu/,setup.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl)
 TOP_PLACE_INPUTS = flow/blu/place.tcl flow/blu/place_repair.tcl
-TOP_CTS_INPUTS = flow/blu/cts.tcl flow/blu/cts_repair.tcl flow/blu/clock_ports.tcl
+TOP_CTS_INPUTS = flow/blu/cts.tcl flow/blu/cts_repair.tcl flow/blu/clock_ports.tcl flow/blu/slice_budget.tcl \
+	flow/blu/clock_leaves.tcl
 TOP_ROUTE_INPUTS = flow/blu/route.tcl
 TOP_FINAL_INPUTS = flow/blu/final.tcl
 
diff --git a/mk/probes.mk b/mk/probes.mk
index c1e25ff..90c684b 100644
--- a/mk/probes.mk
+++ b/mk/probes.mk
@@ -14,6 +14,8 @@ PROBES += opening_four_transposes:1:200:zeros
 PROBES += long_workload:1:20:both
 PROBES += late_transposes:1:1:zeros
 PROBES += short_blocks:1:10:both
+PROBES += four_transposes_then_plain:1:200:zeros
+PROBES += four_block_opening:1:10:both
 
 # Listed misses, which the target reports without failing. A listed probe that
 # passes fails the target until the list is brought up to date.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8706d03..3bc23fc 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,16 +142,23 @@ def workload():
     return aligned_stream(rng, 28)
 
 
+# The stream run is the long workload probe, which the bench runs at L1 seed 19:
+# there the design before the start hold of a stream's first block wrote at 71.751 GB/s.
 def stream():
-    rng = random.Random(1)
-    return aligned_stream(rng, 28)
+    return long_workload()
 
 
 # A 16-row first block gives the write stream a short lead over the L1, and a
 # 32-row transpose right behind it needs a whole group of 16 rows before its
 # first register.
+# The run opens as the probe opening_short_transpose does (a 16-row plain block,
+# then a 16-row T32 block), and the bench runs it at L1 seed 100, where release
+# 1.0 wrote 67.879 GB/s from the zero start and 66.977 from all ones, and a start
+# hold of 7 cycles after the first block is too short. Then a 16-row plain block
+# and a 32-row T32 block behind it, and the rest.
 def opening():
-    base = 0x1_4000_0000
+    entries = opening_short_transpose()
+    base = 0x1_6000_0000
     pitch = 4096
     shapes = [
         dict(esize=0, width=64, height=16),
@@ -161,8 +168,7 @@ def opening():
         dict(esize=0, width=64, height=16, vnni=1),
         dict(esize=0, width=64, height=32, blocks=4),
     ]
-    entries = []
-    for n, shape in enumerate(shapes):
+    for n, shape in enumerate(shapes, start=len(entries)):
         entries.append(packet(descriptor(base + 0x10_0000 * n, pitch, 0, 0, reg=40 * n, ident=n,
                                          **shape)))
     return entries
@@ -176,8 +182,8 @@ def latency():
     cases = []
 
     # delays gives forced round trips by (block, row, half), and every other line takes 32
-    def case(value, delays, config=None):
-        cases.append((value, delays, config))
+    def case(value, delays, config=None, behind=None):
+        cases.append((value, delays, config, behind))
 
     case(descriptor(base, pitch, 0, 0, 64, 16), {(0, 8, 0): 40})
     case(descriptor(base, pitch, 0, 0, 16, 16, esize=2, transpose=1), {(0, 8, 0): 40})
@@ -193,6 +199,25 @@ def latency():
     case(descriptor(base, pitch, 4, 0, 16, 8, blocks=4, esize=0, vnni=1), {(1, 3, 0): 40})
     case(descriptor(base, pitch, 0, 0, 64, 8, blocks=4), {(3, 2, 0): 40})
 
+    # Rows of two lines in a descriptor of two blocks: the first block's start
+    # hold must stay within the 15 cycles, which it can only do by knowing the
+    # rows' lines.
+    case(descriptor(base + 32, pitch, 0, 0, 64, 16, blocks=2), {(0, 8, 1): 40})
+
+    # Rows of one line in the first block and of two in the second, whose
+    # partner reads can refuse the first block's bypass: the descriptor as a
+    # whole is not one of one-line rows, so no block takes the short hold.
+    case(descriptor(base, pitch, 0, 0, 48, 16, blocks=2), {(0, 8, 0): 42})
+
+    # The second block of a descriptor of one-line rows starts after a pause,
+    # since its first row comes long after the first block's writes, and it
+    # takes the short start hold with the third block behind it. The three
+    # copies start in three different buffers, so that in one of them the last
+    # block of the descriptor lies in the buffer two above the second's.
+    for _ in range(3):
+        case(descriptor(base, pitch, 0, 0, 64, 8, blocks=4), {(1, 0, 0): 75})
+        case(descriptor(base, pitch, 0, 0, 64, 16), {(0, 8, 0): 40})
+
     # Requests go out one a cycle, so row 20 of block 0 held for 75 cycles falls
     # due with row 31 of block 1, and the L1 returns the older request first.
     case(descriptor(base, pitch, 0, 0, 64, 32, blocks=2), {(0, 20, 0): 75})
@@ -209,15 +234,28 @@ def latency():
     case(descriptor(base + 8, pitch, 0, 0, 8, 5, esize=3, transpose=1),
          {(0, i, 1): 44 - i for i in range(5)})
 
+    # A descriptor with a second one taken at the next edge, wholly above the
+    # surface. The second adds no line and writes its zero registers after the
+    # first block's, so nothing contends for the first block's path, yet another
+    # descriptor is in the BLU behind it. Rows of one line, then of two. Row 0
+    # completes one cycle after row 1, the order that gave the two-line pair its
+    # latest first write.
+    for offset, delays in ((0, {(0, 0, 0): 34}), (32, {(0, 0, 1): 35})):
+        case(descriptor(base + offset, pitch, 0, 0, 64, 2), delays,
+             behind=descriptor(base + offset, pitch, 0, -100, 64, 2, reg=8))
+
     entries = []
     forced = {}
-    for value, delays, config in cases:
+    for value, delays, config, behind in cases:
         if config is not None:
             entries.append(packet(config, quiet=True))
             entries.append(packet(value))
         else:
             entries.append(packet(value, quiet=True))
         forced[len(entries)] = (delays, 32)
+        if behind is not None:
+            entries.append(packet(behind))
+            forced[len(entries)] = ({}, 32)
     return entries, forced_delays(forced)
 
 
@@ -673,6 +711,22 @@ def long_workload():
     return aligned_stream(random.Random(2), 60)
 
 
+# The four-block transpose of opening_four_transposes with four plain
+# descriptors behind it, and a workload stream that opens with a four-block
+# descriptor of 16-row blocks: the first block of each is not the last of its
+# descriptor, yet other descriptors are in the BLU.
+def four_transposes_then_plain():
+    entries = opening_four_transposes()
+    for n in range(4):
+        entries.append(packet(descriptor(0x1_8000_0000 + 0x10_0000 * n, 4096, 0, 0, 64, 16,
+                                         reg=64 + 16 * n, ident=n + 1)))
+    return entries
+
+
+def four_block_opening():
+    return aligned_stream(random.Random(7), 60)
+
+
 # The last late_rows rows of every block take 40 cycles, the other lines a
 # random round trip.
 def block_stream(count, choose, late_rows=0):
@@ -736,6 +790,8 @@ def main():
         ("opening_short_transpose", opening_short_transpose(), None),
         ("opening_four_transposes", opening_four_transposes(), None),
         ("long_workload", long_workload(), None),
+        ("four_transposes_then_plain", four_transposes_then_plain(), None),
+        ("four_block_opening", four_block_opening(), None),
         ("late_transposes", late_entries, late_delay),
         ("short_blocks", short_entries, short_delay),
     ]
diff --git a/rtl/blu.sv b/rtl/blu.sv
index 4ba3bd0..c2db76e 100644
--- a/rtl/blu.sv
+++ b/rtl/blu.sv
@@ -55,6 +55,7 @@ module blu #(
 
   // DESCRIPTORS
   logic        head_valid;
+  logic [2:0]  head_count;
   logic        head_pop;
   logic [39:0] head_address;
   logic [17:0] head_pitch;
@@ -81,6 +82,7 @@ module blu #(
     .desc_err_valid     (desc_err_valid),
     .desc_err_id        (desc_err_id),
     .head_valid         (head_valid),
+    .head_count         (head_count),
     .head_pop           (head_pop),
     .head_address       (head_address),
     .head_pitch         (head_pitch),
@@ -125,12 +127,15 @@ module blu #(
   logic [5:0]  command_regs;
   logic [7:0]  command_first_reg;
   logic        command_last;
+  logic        command_other;
+  logic        command_single;
 
   blu_agen u_agen (
     .clk                (clk),
     .rst_n              (rst_sync_n),
     .scan_en            (scan_en),
     .head_valid         (head_valid),
+    .head_count         (head_count),
     .head_pop           (head_pop),
     .head_address       (head_address),
     .head_pitch         (head_pitch),
@@ -170,7 +175,9 @@ module blu #(
     .command_jhi        (command_jhi),
     .command_regs       (command_regs),
     .command_first_reg  (command_first_reg),
-    .command_last       (command_last)
+    .command_last       (command_last),
+    .command_other      (command_other),
+    .command_single     (command_single)
   );
 
   // TRACKER
@@ -263,6 +270,8 @@ module blu #(
   logic [5:0] cmd_regs;
   logic [7:0] cmd_first_reg;
   logic       cmd_last;
+  logic       cmd_other;
+  logic       cmd_single;
 
   blu_seq u_seq (
     .clk               (clk),
@@ -282,6 +291,8 @@ module blu #(
     .command_regs      (command_regs),
     .command_first_reg (command_first_reg),
     .command_last      (command_last),
+    .command_other     (command_other),
+    .command_single    (command_single),
     .drain_mask        (drain_mask),
     .drain_first       (drain_first),
     .cmd_valid         (cmd_valid),
@@ -297,7 +308,9 @@ module blu #(
     .cmd_elements      (cmd_elements),
     .cmd_regs          (cmd_regs),
     .cmd_first_reg     (cmd_first_reg),
-    .cmd_last          (cmd_last)
+    .cmd_last          (cmd_last),
+    .cmd_other         (cmd_other),
+    .cmd_single        (cmd_single)
   );
 
   // CROSSBAR
@@ -312,6 +325,8 @@ module blu #(
   logic [3:0][5:0]   slice_cmd_height;
   logic [3:0][5:0]   slice_cmd_row_lo;
   logic [3:0][5:0]   slice_cmd_row_hi;
+  logic [3:0]        slice_cmd_other;
+  logic [3:0]        slice_cmd_single;
 
   blu_xbar u_xbar (
     .clk              (clk),
@@ -330,6 +345,8 @@ module blu #(
     .cmd_row_hi       (cmd_row_hi),
     .cmd_jlo          (cmd_jlo),
     .cmd_jhi          (cmd_jhi),
+    .cmd_other        (cmd_other),
+    .cmd_single       (cmd_single),
     .seg_valid        (seg_valid),
     .seg_buf          (seg_buf),
     .seg_row          (seg_row),
@@ -340,7 +357,9 @@ module blu #(
     .slice_cmd_width  (slice_cmd_width),
     .slice_cmd_height (slice_cmd_height),
     .slice_cmd_row_lo (slice_cmd_row_lo),
-    .slice_cmd_row_hi (slice_cmd_row_hi)
+    .slice_cmd_row_hi (slice_cmd_row_hi),
+    .slice_cmd_other  (slice_cmd_other),
+    .slice_cmd_single (slice_cmd_single)
   );
 
   // SLICES
@@ -358,6 +377,8 @@ module blu #(
     .cmd_height (slice_cmd_height[0]),
     .cmd_row_lo (slice_cmd_row_lo[0]),
     .cmd_row_hi (slice_cmd_row_hi[0]),
+    .cmd_other  (slice_cmd_other[0]),
+    .cmd_single (slice_cmd_single[0]),
     .cmd_index  (2'd0),
     .seg_valid  (seg_valid[0]),
     .seg_buf    (seg_buf[0]),
@@ -382,6 +403,8 @@ module blu #(
     .cmd_height (slice_cmd_height[1]),
     .cmd_row_lo (slice_cmd_row_lo[1]),
     .cmd_row_hi (slice_cmd_row_hi[1]),
+    .cmd_other  (slice_cmd_other[1]),
+    .cmd_single (slice_cmd_single[1]),
     .cmd_index  (2'd1),
     .seg_valid  (seg_valid[1]),
     .seg_buf    (seg_buf[1]),
@@ -406,6 +429,8 @@ module blu #(
     .cmd_height (slice_cmd_height[2]),
     .cmd_row_lo (slice_cmd_row_lo[2]),
     .cmd_row_hi (slice_cmd_row_hi[2]),
+    .cmd_other  (slice_cmd_other[2]),
+    .cmd_single (slice_cmd_single[2]),
     .cmd_index  (2'd2),
     .seg_valid  (seg_valid[2]),
     .seg_buf    (seg_buf[2]),
@@ -430,6 +455,8 @@ module blu #(
     .cmd_height (slice_cmd_height[3]),
     .cmd_row_lo (slice_cmd_row_lo[3]),
     .cmd_row_hi (slice_cmd_row_hi[3]),
+    .cmd_other  (slice_cmd_other[3]),
+    .cmd_single (slice_cmd_single[3]),
     .cmd_index  (2'd3),
     .seg_valid  (seg_valid[3]),
     .seg_buf    (seg_buf[3]),
diff --git a/rtl/blu_agen.sv b/rtl/blu_agen.sv
index 23c643f..894ab1e 100644
--- a/rtl/blu_agen.sv
+++ b/rtl/blu_agen.sv
@@ -5,6 +5,7 @@ module blu_agen (
   input  logic        scan_en,
 
   input  logic        head_valid,
+  input  logic [2:0]  head_count,
   output logic        head_pop,
   input  logic [39:0] head_address,
   input  logic [17:0] head_pitch,
@@ -47,7 +48,9 @@ module blu_agen (
   output logic [6:0]  command_jhi,
   output logic [5:0]  command_regs,
   output logic [7:0]  command_first_reg,
-  output logic        command_last
+  output logic        command_last,
+  output logic        command_other,
+  output logic        command_single
 );
 
   typedef struct packed {
@@ -62,6 +65,7 @@ module blu_agen (
     logic [5:0] regs;
     logic [7:0] first_reg;
     logic       last;
+    logic       single;
   } block_t;
 
   // Row byte j of a row at address A lies in the line after A's when
@@ -98,6 +102,7 @@ module blu_agen (
   logic [6:0]  jhi;
   logic        has_rows;
   logic        last_block;
+  logic        head_single;
   logic        queue_room;
   logic        next_free;
   logic        advance;
@@ -129,6 +134,22 @@ module blu_agen (
   end
 
   assign has_rows = head_rows & (jhi > jlo);
+
+  // ONE-LINE DESCRIPTOR
+  // Every row of every block is one line when the pitch keeps each row at its
+  // block's offset in the line and no block's row crosses a line, clipping
+  // aside. The short start hold needs it of the whole descriptor, since a
+  // two-line row of one block can hold up another block's bypass in the ROB.
+  always_comb begin
+    logic [7:0] row_end;
+    head_single = head_pitch[5:0] == 6'd0;
+    for (int block = 0; block < 4; block++) begin
+      row_end = {2'd0, 6'(head_address[5:0] + 6'(block) * head_bytes[5:0])} + {1'd0, head_bytes};
+      if ((3'(block) < head_blocks) && (row_end > 8'd64)) begin
+        head_single = 1'b0;
+      end
+    end
+  end
   assign last_block = {1'b0, block_q} == head_blocks - 3'd1;
   assign queue_room = (tail_q[3] == command_index[3]) | (tail_q[2:0] != command_index[2:0]);
   assign advance = head_valid & queue_room & next_free;
@@ -170,6 +191,7 @@ module blu_agen (
     push_block.regs = head_regs;
     push_block.first_reg = first_reg;
     push_block.last = last_block;
+    push_block.single = head_single;
   end
 
   for (genvar index = 0; index < 8; index++) begin : g_queue
@@ -215,6 +237,35 @@ module blu_agen (
   assign command_first_reg = command_block.first_reg;
   assign command_last = command_block.last;
 
+  // OTHER DESCRIPTOR
+  // Every queued last block from the commanded one on ends a descriptor, and
+  // the descriptor queue holds the rest, the one being walked among them. Two
+  // or more descriptors there means that another one is behind the commanded
+  // block, and a descriptor's last block always has any later block of
+  // another descriptor behind it.
+  logic [3:0] waiting;
+  logic [1:0] lasts;
+  // Each entry is read whole and then its flag, since Icarus Verilog stops
+  // on a member select of an array element at a computed index.
+  block_t later;
+
+  assign waiting = tail_q - command_index;
+
+  always_comb begin
+    lasts = 2'd0;
+    later = '0;
+    for (int distance = 0; distance < 8; distance++) begin
+      later = queue[3'(command_index[2:0] + 3'(distance))];
+      if ((4'(distance) < waiting) && later.last && (lasts != 2'd2)) begin
+        lasts = lasts + 2'd1;
+      end
+    end
+  end
+
+  assign command_other = command_block.last | (lasts == 2'd2) | ((lasts == 2'd1) & (head_count != 3'd0))
+                       | (head_count > 3'd1);
+  assign command_single = command_block.single;
+
   // NEXT BLOCK
   // One block waits here with its first row, so that the row stage moves on
   // from the last line of a block to the first line of the next one.
diff --git a/rtl/blu_desc.sv b/rtl/blu_desc.sv
index f705ab1..acf8ba9 100644
--- a/rtl/blu_desc.sv
+++ b/rtl/blu_desc.sv
@@ -11,6 +11,7 @@ module blu_desc (
   output logic [7:0]   desc_err_id,
 
   output logic         head_valid,
+  output logic [2:0]   head_count,
   input  logic         head_pop,
   output logic [39:0]  head_address,
   output logic [17:0]  head_pitch,
@@ -361,6 +362,7 @@ module blu_desc (
 
   assign head = queue[read_q];
   assign head_valid = count_q != 3'd0;
+  assign head_count = count_q;
   assign head_address = head.address;
   assign head_pitch = head.pitch;
   assign head_left = head.left;
diff --git a/rtl/blu_seq.sv b/rtl/blu_seq.sv
index fb33b49..7cf330b 100644
--- a/rtl/blu_seq.sv
+++ b/rtl/blu_seq.sv
@@ -18,6 +18,8 @@ module blu_seq (
   input  logic [5:0] command_regs,
   input  logic [7:0] command_first_reg,
   input  logic       command_last,
+  input  logic       command_other,
+  input  logic       command_single,
 
   output logic [15:0] drain_mask,   // blocks with a command, by sequence number
   output logic [1:0]  drain_first,  // buffer of the oldest of them
@@ -35,7 +37,9 @@ module blu_seq (
   output logic [6:0] cmd_elements,
   output logic [5:0] cmd_regs,
   output logic [7:0] cmd_first_reg,
-  output logic       cmd_last
+  output logic       cmd_last,
+  output logic       cmd_other,
+  output logic       cmd_single
 );
 
   logic [3:0]  next_q;          // next block to command
@@ -116,6 +120,8 @@ module blu_seq (
     cmd_regs <= command_regs;
     cmd_first_reg <= command_first_reg;
     cmd_last <= command_last;
+    cmd_other <= command_other;
+    cmd_single <= command_single;
   end
 
 endmodule
diff --git a/rtl/blu_slice.sv b/rtl/blu_slice.sv
index 4c7c30a..c196d20 100644
--- a/rtl/blu_slice.sv
+++ b/rtl/blu_slice.sv
@@ -10,6 +10,8 @@ module blu_slice (
     input  logic [5:0]   cmd_height,
     input  logic [5:0]   cmd_row_lo,
     input  logic [5:0]   cmd_row_hi,
+    input  logic         cmd_other,
+    input  logic         cmd_single,
     input  logic [1:0]   cmd_index,
 
     input  logic         seg_valid,
@@ -37,6 +39,8 @@ module blu_slice (
     logic [5:0]   cmd_height_q;
     logic [5:0]   cmd_row_lo_q;
     logic [5:0]   cmd_row_hi_q;
+    logic         cmd_other_q;
+    logic         cmd_single_q;
     logic [1:0]   cmd_index_q;
     logic         seg_valid_q;
     logic [1:0]   seg_buf_q;
@@ -51,6 +55,8 @@ module blu_slice (
         cmd_height_q <= cmd_height;
         cmd_row_lo_q <= cmd_row_lo;
         cmd_row_hi_q <= cmd_row_hi;
+        cmd_other_q <= cmd_other;
+        cmd_single_q <= cmd_single;
         cmd_index_q <= cmd_index;
         seg_valid_q <= seg_valid;
         seg_buf_q <= seg_buf;
@@ -69,6 +75,8 @@ module blu_slice (
     logic [3:0][1:0] index_last;
     logic [3:0][6:0] dword_limit;
     logic [3:0][4:0] lead_row;
+    logic [3:0]      other;
+    logic [3:0]      single;
     logic [3:0][31:0] rows_in;
     logic [3:0]      complete;
     logic [3:0]      pending;
@@ -89,6 +97,8 @@ module blu_slice (
         .cmd_height    (cmd_height_q),
         .cmd_row_lo    (cmd_row_lo_q),
         .cmd_row_hi    (cmd_row_hi_q),
+        .cmd_other     (cmd_other_q),
+        .cmd_single    (cmd_single_q),
         .slice_index   (cmd_index_q),
         .row_valid     (seg_valid_q),
         .row_buf       (seg_buf_q),
@@ -107,6 +117,8 @@ module blu_slice (
         .index_last    (index_last),
         .dword_limit   (dword_limit),
         .lead_row      (lead_row),
+        .other         (other),
+        .single        (single),
         .rows_in       (rows_in),
         .complete      (complete),
         .pending       (pending),
@@ -225,6 +237,8 @@ module blu_slice (
         .minor_last   (minor_last),
         .index_last   (index_last),
         .dword_limit  (dword_limit),
+        .other        (other),
+        .single       (single),
         .rows_in      (rows_in),
         .complete     (complete),
         .pending      (pending),
diff --git a/rtl/blu_slice_block.sv b/rtl/blu_slice_block.sv
index 77080cd..f493428 100644
--- a/rtl/blu_slice_block.sv
+++ b/rtl/blu_slice_block.sv
@@ -11,6 +11,8 @@ module blu_slice_block (
     input  logic [5:0]      cmd_height,
     input  logic [5:0]      cmd_row_lo,
     input  logic [5:0]      cmd_row_hi,
+    input  logic            cmd_other,
+    input  logic            cmd_single,
     input  logic [1:0]      slice_index,
 
     input  logic            row_valid,
@@ -31,6 +33,8 @@ module blu_slice_block (
     output logic [3:0][1:0] index_last,     // last register of the last segment or of a VNNI unit
     output logic [3:0][6:0] dword_limit,
     output logic [3:0][4:0] lead_row,       // first row of unit 1, captured on arrival
+    output logic [3:0]      other,          // another descriptor is behind the block
+    output logic [3:0]      single,         // every row of the descriptor is one line
     output logic [3:0][31:0] rows_in,       // row written, or outside the row range
     output logic [3:0]      complete,
     output logic [3:0]      pending,
@@ -101,6 +105,8 @@ module blu_slice_block (
         logic [1:0] index_last_q;
         logic [6:0] dword_limit_q;
         logic [4:0] lead_row_q;
+        logic       other_q;
+        logic       single_q;
         logic [31:0] rows_in_q;
         logic       pending_q;
         logic       read_finished;
@@ -122,6 +128,8 @@ module blu_slice_block (
             index_last_q <= new_index_last;
             dword_limit_q <= new_dword_limit;
             lead_row_q <= new_lead_row;
+            other_q <= cmd_other;
+            single_q <= cmd_single;
         end
 
         assign mode[b] = mode_q;
@@ -133,6 +141,8 @@ module blu_slice_block (
         assign index_last[b] = index_last_q;
         assign dword_limit[b] = dword_limit_q;
         assign lead_row[b] = lead_row_q;
+        assign other[b] = other_q;
+        assign single[b] = single_q;
 
         // Rows in
         always_ff @(posedge clk) begin
diff --git a/rtl/blu_slice_output.sv b/rtl/blu_slice_output.sv
index 675f8ef..6a50847 100644
--- a/rtl/blu_slice_output.sv
+++ b/rtl/blu_slice_output.sv
@@ -11,6 +11,8 @@ module blu_slice_output (
     input  logic [3:0][1:0]        minor_last,
     input  logic [3:0][1:0]        index_last,
     input  logic [3:0][6:0]        dword_limit,
+    input  logic [3:0]             other,
+    input  logic [3:0]             single,
     input  logic [3:0][31:0]       rows_in,
     input  logic [3:0]             complete,
     input  logic [3:0]             pending,
@@ -74,26 +76,32 @@ module blu_slice_output (
     );
 
     // START HOLD
-    // A taller T32 or T64 block behind needs its later group long before its
-    // last register, and five cycles more to read it. A block that starts
-    // after a pause waits START_DELAY more cycles when one is commanded.
-    localparam logic [3:0] START_DELAY = 4'd12;
+    // The L1 gives one line a cycle and a promised block takes one line a
+    // register, so a stream keeps the lead over the L1 that its first block's
+    // wait gives it. A block that starts after a pause therefore waits once it
+    // is complete, when a block is commanded behind it: LONG_DELAY cycles when
+    // another descriptor is in the BLU, and SHORT_DELAY within a lone
+    // descriptor of one-line rows, which keeps its first write at 15 cycles
+    // after its last line.
+    localparam logic [3:0] LONG_DELAY = 4'd15;
+    localparam logic [3:0] SHORT_DELAY = 4'd4;
 
     logic [1:0] behind;
-    logic [4:0] behind_mode;
-    logic       hold;
+    logic       hold_long;
+    logic       hold_short;
     logic [3:0] wait_count;
     logic       waited;
     logic       fire;
 
     assign behind = buffer + 2'd1;
-    assign behind_mode = mode[behind];
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            hold <= 1'b0;
+            hold_long <= 1'b0;
+            hold_short <= 1'b0;
         end else begin
-            hold <= pending[behind] && (behind_mode[1] || behind_mode[2]) && (height[behind] > block_height);
+            hold_long <= pending[behind] && other[buffer];
+            hold_short <= pending[behind] && !other[buffer] && single[buffer];
         end
     end
 
@@ -105,7 +113,7 @@ module blu_slice_output (
         end
     end
 
-    assign waited = (wait_count == START_DELAY);
+    assign waited = hold_long ? (wait_count == LONG_DELAY) : (wait_count >= SHORT_DELAY);
 
     // NEXT REGISTER
     // A block that follows straight on from the previous one starts once its
@@ -122,7 +130,7 @@ module blu_slice_output (
 
     always_comb begin
         if (phase == FIRST_UNIT) begin
-            fire = pending[buffer] && ((format_valid && unit_ready) || (complete[buffer] && (!hold || waited)));
+            fire = pending[buffer] && ((format_valid && unit_ready) || (complete[buffer] && (!(hold_long || hold_short) || waited)));
         end else if (uses_gather) begin
             fire = gather_full[set];
         end else begin
diff --git a/rtl/blu_xbar.sv b/rtl/blu_xbar.sv
index 6bebba7..4c6b527 100644
--- a/rtl/blu_xbar.sv
+++ b/rtl/blu_xbar.sv
@@ -18,6 +18,8 @@ module blu_xbar (
   input  logic [5:0]            cmd_row_hi,
   input  logic [6:0]            cmd_jlo,
   input  logic [6:0]            cmd_jhi,
+  input  logic                  cmd_other,
+  input  logic                  cmd_single,
 
   output logic [3:0]            seg_valid,
   output logic [3:0][1:0]       seg_buf,
@@ -29,7 +31,9 @@ module blu_xbar (
   output logic [3:0][6:0]       slice_cmd_width,
   output logic [3:0][5:0]       slice_cmd_height,
   output logic [3:0][5:0]       slice_cmd_row_lo,
-  output logic [3:0][5:0]       slice_cmd_row_hi
+  output logic [3:0][5:0]       slice_cmd_row_hi,
+  output logic [3:0]            slice_cmd_other,
+  output logic [3:0]            slice_cmd_single
 );
 
   localparam logic [2:0] MODE_T32 = 3'd1;
@@ -210,6 +214,8 @@ module blu_xbar (
       slice_cmd_height[s] <= cmd_height;
       slice_cmd_row_lo[s] <= cmd_row_lo;
       slice_cmd_row_hi[s] <= cmd_row_hi;
+      slice_cmd_other[s] <= cmd_other;
+      slice_cmd_single[s] <= cmd_single;
     end
   end
 
