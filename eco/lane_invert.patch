Lane inversion ECO on release 1.0: the RTL and testbench change, which
make applies to a copy of rtl/ and tb/ in the ECO's build folder.

diff --git a/rtl/lane.sv b/rtl/lane.sv
index 3668b46..70b074c 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -14,6 +14,7 @@ module lane
     input  logic        scan_en,
     input  logic        start,
     input  logic        enable,
+    input  logic        invert,
     input  logic        pair_valid,
     input  logic [15:0] pair_data,
     input  logic        pair_last,
@@ -313,13 +314,15 @@ module lane
     // Reset on a clock edge from the sampled reset, so that a word once
     // launched stays a whole cycle and the end-code flag matches what the
     // PHY takes. Never clock-gated.
+    // Inversion stands for a swapped wire pair, so it covers the idle words
+    // of a reset too.
     always_ff @(posedge clk) begin
         if (rst_sampled) begin
-            lane_word <= IDLE_WORD;
+            lane_word <= IDLE_WORD ^ {20{invert}};
             disparity <= 1'b0;
             word_end  <= 1'b0;
         end else begin
-            lane_word <= {encoded1, encoded0};
+            lane_word <= {encoded1, encoded0} ^ {20{invert}};
             disparity <= disparity_next;
             word_end  <= code_end;
         end
diff --git a/rtl/lnk_datapath.sv b/rtl/lnk_datapath.sv
index c9f8a68..3f74747 100644
--- a/rtl/lnk_datapath.sv
+++ b/rtl/lnk_datapath.sv
@@ -11,6 +11,7 @@ module lnk_datapath
     input  logic                rst_n,
     input  logic                rst_sampled,
     input  logic                scan_en,
+    input  logic                scan_mode,
     input  logic                line_ready,
     input  logic                rd_bank,
     input  logic [15:0]         meta_line,
@@ -26,6 +27,7 @@ module lnk_datapath
     input  logic                cfg_clear,
     input  logic                cfg_raw10,
     input  logic [LANES-1:0]    cfg_lane_enable,
+    input  logic [LANES-1:0]    cfg_lane_invert,
     output logic [15:0]         packets_sent,
     output logic [15:0]         frames_sent,
     output logic [20*LANES-1:0] lane_word
@@ -53,6 +55,24 @@ module lnk_datapath
         end
     end
 
+    // The polarity changes only while no packet is in flight and every lane
+    // is quiet, so a link that is still idle takes a new setting at once and
+    // a packet never changes polarity part way.
+    logic [LANES-1:0] lane_invert;
+    logic [LANES-1:0] lane_polarity;
+
+    always_ff @(posedge clk) begin
+        if (cfg_clear) begin
+            lane_invert <= '0;
+        end else if (idle) begin
+            lane_invert <= cfg_lane_invert;
+        end
+    end
+
+    // The working copy is off the scan chains, so in test the lane words
+    // are captured without it, as in release 1.0.
+    assign lane_polarity = lane_invert & ~{LANES{scan_mode}};
+
     // ------------------------------------------------------------------------
     // Read controller
     // ------------------------------------------------------------------------
@@ -170,6 +190,7 @@ module lnk_datapath
             .scan_en     (scan_en),
             .start       (lane_start),
             .enable      (lane_enable[n]),
+            .invert      (lane_polarity[n]),
             .pair_valid  (pair_valid[n]),
             .pair_data   (pair_data[n]),
             .pair_last   (pair_last[n]),
diff --git a/rtl/ring_ctrl.sv b/rtl/ring_ctrl.sv
index ad6ab34..2edb8b6 100644
--- a/rtl/ring_ctrl.sv
+++ b/rtl/ring_ctrl.sv
@@ -17,7 +17,7 @@ module ring_ctrl #(
     output logic [1:0]       pix_push_data,
     input  logic             pix_push_ack,
     output logic             lnk_push_req,
-    output logic [LANES:0]   lnk_push_data,
+    output logic [2*LANES:0] lnk_push_data,
     input  logic             lnk_push_ack,
     input  logic             clear_epoch,
     output logic             pix_snap_req,
@@ -36,7 +36,7 @@ module ring_ctrl #(
     logic             address_valid;
     logic [31:0]      read_data;
     logic             write_enable;
-    logic [15:0]      write_data;
+    logic [23:0]      write_data;
     logic             config_written;
     logic [47:0]      pix_status;
     logic [31:0]      lnk_status;
@@ -44,6 +44,7 @@ module ring_ctrl #(
     logic             mirror;
     logic             test_pattern;
     logic [LANES-1:0] lane_enable;
+    logic [LANES-1:0] lane_invert;
 
     ring_node #(
         .RING_NODE (RING_NODE)
@@ -79,7 +80,8 @@ module ring_ctrl #(
         .raw10          (raw10),
         .mirror         (mirror),
         .test_pattern   (test_pattern),
-        .lane_enable    (lane_enable)
+        .lane_enable    (lane_enable),
+        .lane_invert    (lane_invert)
     );
 
     // ------------------------------------------------------------------------
@@ -164,12 +166,12 @@ module ring_ctrl #(
     );
 
     cfg_push_tx #(
-        .WIDTH (LANES + 1)
+        .WIDTH (2 * LANES + 1)
     ) u_lnk_push (
         .clk   (clk),
         .rst_n (rst_n),
         .mark  (push_mark),
-        .value ({lane_enable, raw10}),
+        .value ({lane_invert, lane_enable, raw10}),
         .ack   (lnk_push_ack),
         .req   (lnk_push_req),
         .data  (lnk_push_data)
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index c853972..2fe09a5 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -16,7 +16,7 @@ module ring_node #(
     output logic        address_valid,
     input  logic [31:0] read_data,
     output logic        write_enable,
-    output logic [15:0] write_data
+    output logic [23:0] write_data
 );
 
     // ------------------------------------------------------------------------
@@ -118,7 +118,7 @@ module ring_node #(
 
     // write lands with b5
     assign write_enable = write_frame & position == LAST_BYTE;
-    assign write_data   = shift[23:8];
+    assign write_data   = shift[31:8];
 
     // ------------------------------------------------------------------------
     // Output register
diff --git a/rtl/ring_regs.sv b/rtl/ring_regs.sv
index 0aad18f..00dde2e 100644
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -13,7 +13,7 @@ module ring_regs #(
     input  logic             write_enable,
     // reserved CONFIG bits are dropped
     /* verilator lint_off UNUSEDSIGNAL */
-    input  logic [15:0]      write_data,
+    input  logic [23:0]      write_data,
     /* verilator lint_on UNUSEDSIGNAL */
     output logic [31:0]      read_data,
     output logic             config_written,
@@ -22,7 +22,8 @@ module ring_regs #(
     output logic             raw10,
     output logic             mirror,
     output logic             test_pattern,
-    output logic [LANES-1:0] lane_enable
+    output logic [LANES-1:0] lane_enable,
+    output logic [LANES-1:0] lane_invert
 );
 
     // ------------------------------------------------------------------------
@@ -35,7 +36,7 @@ module ring_regs #(
     localparam logic [7:0]  LNK_STATUS_ADDRESS    = 8'h0C;
     localparam logic [7:0]  MARKER_ERRORS_ADDRESS = 8'h10;
 
-    localparam logic [31:0] ID_VALUE              = {16'h5EC0, 8'h01, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE              = {16'h5EC0, 8'h02, 8'(LANES)};
 
     // ------------------------------------------------------------------------
     // CONFIG
@@ -73,11 +74,13 @@ module ring_regs #(
             mirror       <= 1'b0;
             test_pattern <= 1'b0;
             lane_enable  <= '1;
+            lane_invert  <= '0;
         end else begin
             raw10        <= write_data[0];
             mirror       <= write_data[1];
             test_pattern <= write_data[2];
             lane_enable  <= write_data[8 +: LANES];
+            lane_invert  <= write_data[16 +: LANES];
         end
     end
 
@@ -87,7 +90,7 @@ module ring_regs #(
 
     logic [31:0] config_value;
 
-    assign config_value = {16'h0000, 8'(lane_enable), 5'b00000, test_pattern, mirror, raw10};
+    assign config_value = {8'h00, 8'(lane_invert), 8'(lane_enable), 5'b00000, test_pattern, mirror, raw10};
 
     always_comb begin
         case (address)
diff --git a/rtl/slvsec_tx.sv b/rtl/slvsec_tx.sv
index 62a61b6..cb4b309 100644
--- a/rtl/slvsec_tx.sv
+++ b/rtl/slvsec_tx.sv
@@ -209,10 +209,11 @@ module slvsec_tx #(
     logic             pkt_done;
     logic             lnk_idle;
     logic             lnk_push_req;
-    logic [LANES:0]   lnk_push_data;
+    logic [2*LANES:0] lnk_push_data;
     logic             lnk_push_ack;
     logic             cfg_raw10;
     logic [LANES-1:0] cfg_lane_enable;
+    logic [LANES-1:0] cfg_lane_invert;
     logic             lnk_snap_req;
     logic             lnk_snap_ack;
     logic [31:0]      lnk_snap_data;
@@ -251,6 +252,7 @@ module slvsec_tx #(
         .rst_n           (lnk_reset_n),
         .rst_sampled     (lnk_rst_sampled),
         .scan_en         (scan_en),
+        .scan_mode       (scan_mode),
         .line_ready      (line_ready),
         .rd_bank         (rd_bank),
         .meta_line       (meta_line),
@@ -266,21 +268,22 @@ module slvsec_tx #(
         .cfg_clear       (lnk_clear),
         .cfg_raw10       (cfg_raw10),
         .cfg_lane_enable (cfg_lane_enable),
+        .cfg_lane_invert (cfg_lane_invert),
         .packets_sent    (packets_sent),
         .frames_sent     (frames_sent),
         .lane_word       (lane_word)
     );
 
     cfg_push_rx #(
-        .WIDTH       (LANES + 1),
-        .RESET_VALUE ({{LANES{1'b1}}, 1'b0})
+        .WIDTH       (2 * LANES + 1),
+        .RESET_VALUE ({{LANES{1'b0}}, {LANES{1'b1}}, 1'b0})
     ) u_lnk_config (
         .clk    (lnk_root_clk),
         .clear  (lnk_clear),
         .req    (lnk_push_req),
         .data   (lnk_push_data),
         .ack    (lnk_push_ack),
-        .shadow ({cfg_lane_enable, cfg_raw10})
+        .shadow ({cfg_lane_invert, cfg_lane_enable, cfg_raw10})
     );
 
     status_snapshot_tx #(
diff --git a/tb/slvsec_tx_tb.sv b/tb/slvsec_tx_tb.sv
index 3033c37..05e7d53 100644
--- a/tb/slvsec_tx_tb.sv
+++ b/tb/slvsec_tx_tb.sv
@@ -21,7 +21,7 @@ module slvsec_tx_tb;
     localparam logic [7:0]  ADDR_PIX_STATUS = 8'h08;
     localparam logic [7:0]  ADDR_LNK_STATUS = 8'h0C;
     localparam logic [7:0]  ADDR_MARKERS    = 8'h10;
-    localparam logic [31:0] ID_VALUE        = {16'h5EC0, 8'h01, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE        = {16'h5EC0, 8'h02, 8'(LANES)};
     localparam logic [31:0] CONFIG_RESET    = {16'h0000, 8'((1 << LANES) - 1), 8'h00};
     localparam logic [31:0] CONFIG_FIELDS   = {16'h0000, 8'((1 << LANES) - 1), 8'h07};
     localparam int          CAPTURE_START   = 9;
