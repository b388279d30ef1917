--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -42,6 +42,8 @@
   output logic [23:0] cfg_template_d,
   output logic [9:0]  cfg_window_turns,
   output logic [7:0]  cfg_fit_config,
+  output logic        cfg_veto_force,
+  output logic        cfg_veto_mask,
 
   output logic        fill_req_valid,
   output logic        fill_req_write,
@@ -53,6 +55,8 @@
   input  logic        sweep_busy,
 
   input  logic        injection_pulse,
+  input  logic [8:0]  injection_slot,
+  input  logic [13:0] injection_charge,
   input  logic        alloc_fail_pulse,
   input  logic        decision_late_pulse,
   input  logic        turn_early_pulse,
@@ -114,7 +118,7 @@
       REG_WINDOW_TURNS, REG_TEMPLATE_Q, REG_TEMPLATE_D, REG_FIT_CONFIG,
       REG_CONTEXTS, REG_CNT_INJECTIONS, REG_CNT_ALLOC_FAIL, REG_CNT_RECORDS,
       REG_CNT_DROPPED, REG_CNT_UPDATES, REG_CNT_DUE, REG_SLOTS_LAST,
-      REG_SLOTS_MIN, REG_ACTIVE: return TARGET_REGISTER;
+      REG_SLOTS_MIN, REG_ACTIVE, REG_LAST_INJECTION: return TARGET_REGISTER;
       default: return TARGET_NONE;
     endcase
   endfunction
@@ -144,6 +148,8 @@
 
   // Configuration, aclk
   logic [2:0]  ctrl;
+  logic        veto_force;
+  logic        veto_mask;
   logic [13:0] threshold;
   logic [8:0]  veto_turns;
   logic [9:0]  window_turns;
@@ -174,6 +180,9 @@
   logic [8:0]  slots_min;
   logic        turn_seen;
   logic [7:1]  status_sticky;
+  logic        last_valid;
+  logic [8:0]  last_slot;
+  logic [13:0] last_charge;
 
   // ==========================================================================
   // Write channel
@@ -203,7 +212,7 @@
 
   always_comb begin
     case (write_address)
-      REG_CTRL:         write_current = {21'd0, ctrl};
+      REG_CTRL:         write_current = {18'd0, veto_mask, veto_force, 1'b0, ctrl};
       REG_THRESHOLD:    write_current = {10'd0, threshold};
       REG_VETO_TURNS:   write_current = {15'd0, veto_turns};
       REG_WINDOW_TURNS: write_current = {14'd0, window_turns};
@@ -223,6 +232,8 @@
       s_axi_bvalid  <= 1'b0;
       s_axi_bresp   <= RESP_OKAY;
       ctrl          <= 3'd0;
+      veto_force    <= 1'b0;
+      veto_mask     <= 1'b0;
       threshold     <= THRESHOLD_RESET;
       veto_turns    <= VETO_TURNS_RESET;
       window_turns  <= WINDOW_TURNS_RESET;
@@ -255,6 +266,8 @@
           case (write_address)
             REG_CTRL: begin
               ctrl          <= write_merged[2:0];
+              veto_force    <= write_merged[CTRL_VETO_FORCE];
+              veto_mask     <= write_merged[CTRL_VETO_MASK];
               counter_clear <= write_strobe[0] & write_data[CTRL_CLEAR];
             end
             REG_STATUS: begin
@@ -333,7 +346,7 @@
   always_comb begin
     case (read_address)
       REG_ID:             read_value = IPM_ID;
-      REG_CTRL:           read_value = {29'd0, ctrl};
+      REG_CTRL:           read_value = {26'd0, veto_mask, veto_force, 1'b0, ctrl};
       REG_STATUS:         read_value = {24'd0, status_sticky, sweep_busy};
       REG_THRESHOLD:      read_value = {18'd0, threshold};
       REG_VETO_TURNS:     read_value = {23'd0, veto_turns};
@@ -351,6 +364,7 @@
       REG_SLOTS_LAST:     read_value = {23'd0, slots_last};
       REG_SLOTS_MIN:      read_value = {23'd0, slots_min};
       REG_ACTIVE:         read_value = {25'd0, ctx_active_count};
+      REG_LAST_INJECTION: read_value = {last_valid, 6'd0, last_slot, 2'd0, last_charge};
       default:            read_value = ctx_view_data;
     endcase
   end
@@ -412,6 +426,10 @@
     end
   end
 
+  // The veto controls act on the veto register without the shadow.
+  assign cfg_veto_force = veto_force;
+  assign cfg_veto_mask  = veto_mask;
+
   // ==========================================================================
   // Fill-pattern request
   // ==========================================================================
@@ -544,6 +562,23 @@
     end
   end
 
+  // Last injection
+  always_ff @(posedge bclk or negedge bclk_rst_n) begin
+    if (!bclk_rst_n) begin
+      last_valid  <= 1'b0;
+      last_slot   <= 9'd0;
+      last_charge <= 14'd0;
+    end else if (counter_clear) begin
+      last_valid  <= 1'b0;
+      last_slot   <= 9'd0;
+      last_charge <= 14'd0;
+    end else if (injection_pulse) begin
+      last_valid  <= 1'b1;
+      last_slot   <= injection_slot;
+      last_charge <= injection_charge;
+    end
+  end
+
   // Slots per turn
   // The turn before the first turn start is incomplete and is not reported.
   always_ff @(posedge bclk or negedge bclk_rst_n) begin
--- a/rtl/injection_detector.sv
+++ b/rtl/injection_detector.sv
@@ -20,6 +20,8 @@
   input  logic                         cfg_fit_enable,
   input  logic [FP_REF_BITS-1:0]       cfg_threshold,
   input  logic [FP_VETO_BITS-1:0]      cfg_veto_turns,
+  input  logic                         cfg_veto_force,
+  input  logic                         cfg_veto_mask,
 
   input  logic                         fill_req_valid,
   input  logic                         fill_req_write,
@@ -57,6 +59,7 @@
   output logic [31:0]                  pb_write_data,
 
   output logic                         injection_pulse,
+  output logic [FP_REF_BITS-1:0]       injection_charge,
   output logic                         alloc_fail_pulse,
   output logic                         decision_late_pulse
 );
@@ -318,17 +321,22 @@
     decide_charge    <= measured ? charge : '0;
   end
 
-  assign alloc_slot     = decide_slot;
+  assign alloc_slot       = decide_slot;
+  assign injection_charge = decide_charge;
   assign reinject_index = decide_word[FP_CTX_LSB +: CONTEXT_BITS];
 
   // ==========================================================================
   // Write-back and release, edge s+9
   // ==========================================================================
 
+  // The late outcome is released beside the veto, so that the mask can keep
+  // the veto of late slots. The force waits for the sweep after a reset.
+
   logic [15:0] detector_fields;
   logic [15:0] host_mask;
   logic        fields_changed;
   logic        release_veto;
+  logic        release_late;
 
   always_comb begin
     detector_fields = '0;
@@ -349,6 +357,7 @@
     if (!rst_n) begin
       port_a_enable    <= 1'b0;
       release_veto     <= 1'b0;
+      release_late     <= 1'b0;
       injection_veto   <= 1'b0;
       alloc_fail_pulse <= 1'b0;
       fill_rsp_pulse   <= 1'b0;
@@ -360,7 +369,8 @@
         port_a_enable <= decide_valid && (fields_changed || host_mask != '0);
       end
       release_veto     <= decide_veto;
-      injection_veto   <= release_veto;
+      release_late     <= decision_late_pulse;
+      injection_veto   <= (cfg_veto_force && !sweep_busy) || (cfg_veto_mask ? release_late : release_veto);
       alloc_fail_pulse <= alloc_valid && !alloc_available;
       fill_rsp_pulse   <= decide_valid && decide_serve;
 
--- a/rtl/ipm.sv
+++ b/rtl/ipm.sv
@@ -187,6 +187,8 @@
   logic [23:0]                    cfg_template_d;
   logic [9:0]                     cfg_window_turns;
   logic [7:0]                     cfg_fit_config;
+  logic                           cfg_veto_force;
+  logic                           cfg_veto_mask;
 
   // Fill-pattern access
   logic                           fill_req_valid;
@@ -200,6 +202,7 @@
 
   // Detector status
   logic                           injection_pulse;
+  logic [13:0]                    injection_charge;
   logic                           alloc_fail_pulse;
   logic                           decision_late_pulse;
 
@@ -326,6 +329,8 @@
     .cfg_fit_enable        (cfg_fit_enable),
     .cfg_threshold         (cfg_threshold),
     .cfg_veto_turns        (cfg_veto_turns),
+    .cfg_veto_force        (cfg_veto_force),
+    .cfg_veto_mask         (cfg_veto_mask),
     .lookup_slot           (lookup_slot),
     .estimate_present      (estimate_present),
     .estimate_sample_valid (estimate_sample_valid),
@@ -358,6 +363,7 @@
     .fill_rsp_rdata        (fill_rsp_rdata),
     .sweep_busy            (sweep_busy),
     .injection_pulse       (injection_pulse),
+    .injection_charge      (injection_charge),
     .alloc_fail_pulse      (alloc_fail_pulse),
     .decision_late_pulse   (decision_late_pulse)
   );
@@ -527,6 +533,8 @@
     .cfg_template_d            (cfg_template_d),
     .cfg_window_turns          (cfg_window_turns),
     .cfg_fit_config            (cfg_fit_config),
+    .cfg_veto_force            (cfg_veto_force),
+    .cfg_veto_mask             (cfg_veto_mask),
     .fill_req_valid            (fill_req_valid),
     .fill_req_write            (fill_req_write),
     .fill_req_slot             (fill_req_slot),
@@ -536,6 +544,8 @@
     .fill_rsp_rdata            (fill_rsp_rdata),
     .sweep_busy                (sweep_busy),
     .injection_pulse           (injection_pulse),
+    .injection_slot            (alloc_slot),
+    .injection_charge          (injection_charge),
     .alloc_fail_pulse          (alloc_fail_pulse),
     .decision_late_pulse       (decision_late_pulse),
     .turn_early_pulse          (turn_early_pulse),
--- a/rtl/ipm_pkg.sv
+++ b/rtl/ipm_pkg.sv
@@ -86,6 +86,7 @@
   localparam logic [11:0] REG_SLOTS_LAST     = 12'h058;
   localparam logic [11:0] REG_SLOTS_MIN      = 12'h05C;
   localparam logic [11:0] REG_ACTIVE         = 12'h060;
+  localparam logic [11:0] REG_LAST_INJECTION = 12'h064;
   localparam logic [11:0] REG_CONTEXT_BASE   = 12'h100;
   localparam logic [11:0] REG_FILL_BASE      = 12'h800;
 
@@ -96,6 +97,8 @@
   localparam int CTRL_TRIGGER_GATE = 1;
   localparam int CTRL_FIT_ENABLE   = 2;
   localparam int CTRL_CLEAR        = 3;
+  localparam int CTRL_VETO_FORCE   = 4;
+  localparam int CTRL_VETO_MASK    = 5;
 
   // STATUS bits, sticky, write one to clear (bit 0 is live)
   localparam int ST_SWEEP_BUSY     = 0;
