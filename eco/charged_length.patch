diff -ru a/rtl/commit_unit.sv b/rtl/commit_unit.sv
--- a/rtl/commit_unit.sv
+++ b/rtl/commit_unit.sv
@@ -145,12 +145,12 @@
   assign quantum_queue = kind.ring_write & (word.level == LEVEL_QUEUE);
 
   // QUEUE WRITE
-  // The queue keeps the charged length, so that the selection needs no zero test.
+  // The queue keeps the charged length, so that the selection needs no compare.
   assign queue_fields.length = kind.doorbell & ~word.empty;
   assign queue_fields.quantum = quantum_queue;
   assign queue_fields.deficit = commit_selection | kind.correction;
 
-  assign queue_update.length = (word.argument[15:0] == '0) ? length_t'(ZERO_LENGTH_CHARGE) : word.argument[15:0];
+  assign queue_update.length = (word.argument[15:0] < MINIMUM_FRAME_LENGTH) ? length_t'(MINIMUM_FRAME_LENGTH) : word.argument[15:0];
   assign queue_update.quantum = word.argument;
   assign queue_update.deficit = new_deficit(queue_debit, queue_entry.deficit, word.argument[16:0], kind.correction);
 
diff -ru a/rtl/tx_scheduler_pkg.sv b/rtl/tx_scheduler_pkg.sv
--- a/rtl/tx_scheduler_pkg.sv
+++ b/rtl/tx_scheduler_pkg.sv
@@ -6,7 +6,7 @@
   localparam int QUANTUM_WIDTH = 20;
   localparam int LENGTH_WIDTH = 16;
   localparam int QUEUE_ID_WIDTH = 11;
-  localparam int ZERO_LENGTH_CHARGE = 64;
+  localparam int MINIMUM_FRAME_LENGTH = 64;  // the MAC pads shorter frames to this
 
   typedef logic signed [DEFICIT_WIDTH-1:0] deficit_t;
   typedef logic [QUANTUM_WIDTH-1:0] quantum_t;
