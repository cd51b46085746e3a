diff -ru a/flow/eco.tcl b/flow/eco.tcl
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -1,12 +1,12 @@
+source flow/settings/eco.tcl
 source flow/corners.tcl
 
 # ROUND
 # The ECO runs twice. The second round starts from the first one's routed
 # result, so that it sees the new cells and the wires that the first round
 # routed again, and takes up what they left (flow/backend.mk).
-set round $::env(ECO_ROUND)
-set input [dict get {1 5_2_route 2 5_3_eco} $round]
-set tag [dict get {1 eco 2 eco2} $round]
+set input $::env(ECO_INPUT)
+set tag $::env(ECO_TAG)
 
 read_db $::env(REV_DIR)/$input.odb
 set block [ord::get_db_block]
@@ -233,9 +233,8 @@
 # shift paths into SE and SI. Each failing load pin gets a chain of delay
 # cells, as many as its miss needs at about 10 ps a cell at FF, where its
 # setup slack at SS leaves twice that room. flow/eco_apply.tcl inserts them.
-# The margin is 10 ps because the ECO route also moves untouched wires: in
-# run r15 a scan_in link went from above 5 ps here to -1.8 ps at SS.
-set hold_margin 10.0
+# The margin is set in flow/settings/eco.tcl.
+set hold_margin $eco_hold_margin
 set cell_delay 10.0
 set misses {}
 foreach case {held free} {
diff -ru a/flow/eco_apply.tcl b/flow/eco_apply.tcl
--- a/flow/eco_apply.tcl
+++ b/flow/eco_apply.tcl
@@ -1,11 +1,11 @@
 source flow/settings/place.tcl
 source flow/corners.tcl
+source flow/eco_route.tcl
 
 # ROUND, as in flow/eco.tcl
-set round $::env(ECO_ROUND)
-set input [dict get {1 5_2_route 2 5_3_eco} $round]
-set stage [dict get {1 5_3_eco 2 5_4_eco} $round]
-set tag [dict get {1 eco 2 eco2} $round]
+set input $::env(ECO_INPUT)
+set stage $::env(ECO_OUTPUT)
+set tag $::env(ECO_TAG)
 
 read_db $::env(REV_DIR)/$input.odb
 set block [ord::get_db_block]
@@ -139,55 +139,8 @@
             if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
         }
     }
-    if {[file exists $output/${tag}_unroute.txt]} {
-        set list [open $output/${tag}_unroute.txt]
-        foreach name [split [string trim [read $list]] "\n"] {
-            dict set nets $name 1
-        }
-        close $list
-    }
-    puts "eco: [llength $resized] cells resized, [llength $added] cells added, [dict size $nets] nets routed again"
-    foreach name [dict keys $nets] {
-        set wire [[$block findNet $name] getWire]
-        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
-    }
-    global_route -end_incremental
-
-    # The router's result depends on its thread count, as in
-    # flow/detail_route.tcl.
-    set_thread_count 7
-
-    # A changed cell can take the only access point of an untouched
-    # neighbour's pin, and the router then stops on that pin (DRT-1231).
-    # Rerun in the same session, the route left shorts on the resized net
-    # (run r15), so the pin's net is listed and the stage starts again in a
-    # new session, which unroutes the listed nets with the others.
-    utl::teeStringBegin
-    set failed [catch {detailed_route -output_drc $output/${stage}_drc.rpt -verbose 1} message]
-    set log [utl::teeStringEnd]
-    if {$failed} {
-        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
-        if {![llength $pins]} {
-            error "the ECO route stopped: $message"
-        }
-        set list [open $output/${tag}_unroute.txt a]
-        foreach {- pin} $pins {
-            set separator [string last / $pin]
-            set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
-            if {$inst eq "NULL"} { error "the router names $pin, which the database does not hold" }
-            puts $list [[[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet] getName]
-        }
-        close $list
-        error "no access point on [join [lmap {- pin} $pins {set pin}] {, }]: its net is listed to be routed again in a new session"
-    }
-    set violations 0
-    if {[file exists $output/${stage}_drc.rpt]} {
-        set violations [llength [regexp -all -inline -line {^violation type} [exec cat $output/${stage}_drc.rpt]]]
-    }
-    if {$violations} {
-        write_db $output/${stage}_failed.odb
-        error "the ECO route leaves $violations router violations"
-    }
+    puts "eco: [llength $resized] cells resized, [llength $added] cells added"
+    eco_route $nets $stage $tag
 }
 
 # FLAVOUR SWAPS
diff -ru a/flow/final.tcl b/flow/final.tcl
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -1,6 +1,6 @@
 source flow/corners.tcl
 
-read_db $::env(REV_DIR)/5_4_eco.odb
+read_db $::env(REV_DIR)/5_7_eco.odb
 set block [ord::get_db_block]
 set output $::env(REV_DIR)
 
