diff --git a/doc/interface.rst b/doc/interface.rst
index 5a1a7ed..6cbc596 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -256,7 +256,7 @@ stop at 65,535 and clear only on a core reset.
 ==========  =====================  ======  ==============  =================================================
 Address     Name                   Access  Reset value     Fields
 ==========  =====================  ======  ==============  =================================================
-``0x00``    ``ID``                 R       see text        ``{16'hF0C5, 8'h01, PREDICTOR_TAPS[7:0]}``
+``0x00``    ``ID``                 R       see text        ``{16'hF0C5, 8'h02, PREDICTOR_TAPS[7:0]}``
 ``0x01``    ``BAD_PACKETS``        R       0               [15:0] packets dropped by key, check or opcode
 ``0x02``    ``FRAMING_ERRORS``     R       0               [15:0] framing errors
 ``0x03``    ``LOW_CONFIDENCE``     R       0               [15:0] patches whose error was forced to zero
@@ -269,6 +269,7 @@ Address     Name                   Access  Reset value     Fields
 ``0x13``    ``CONFIDENCE``         RW      ``0x00010004``  [3:0] confidence shift, [28:16] least patch weight
 ``0x14``    ``GAINS``              RW      ``0x00000100``  [9:0] error gain, [25:16] swath gain
 ``0x15``    ``Z_BASE``             RW      ``0x00020000``  [17:0] height of a tile not written since reset
+``0x16``    ``CONTROL``            RW      ``0x00000000``  [0] ``HOLD_Z``: hold the predictor (section 7.4)
 ``0x20``    ``TILE_INDEX``         RW      ``0x00000000``  [8:0] tile for the two tile reads below
 ``0x21``    ``TILE_LOW``           R       ..              Height-map word [31:0] of tile ``TILE_INDEX``
 ``0x22``    ``TILE_HIGH``          R       ..              Height-map word [63:32] of tile ``TILE_INDEX``
@@ -281,7 +282,8 @@ Address     Name                   Access  Reset value     Fields
 ``NOISE``, ``WEIGHTS``, ``CURVATURE_MIN``, ``CONFIDENCE``, ``GAINS``, ``Z_BASE``
 and the taps form the patch set. A patch is computed with the values that the registers held
 when its patch start was sampled, whatever is written later. A read returns
-the last value written. ``TILE_INDEX`` is not part of the set and acts at once.
+the last value written. ``TILE_INDEX`` and ``CONTROL`` are not part of the set
+and act at once.
 
 7.3 Tile Reads
 --------------
@@ -292,6 +294,55 @@ accesses, and the response follows within 16 cycles unless the tag stream is
 held. A tile read that meets the predictor's update of the same tile returns
 the word either from before or from after the update. Both are correct.
 
+ID bits [15:8] give the revision of the block: ``8'h02`` for the revision with
+``CONTROL``, ``8'h01`` for the revisions before it, which have no ``CONTROL``
+and read zero at ``0x16``.
+
+7.4 Hold
+--------
+
+``HOLD_Z`` lets the focus servo move the stage, between swaths or for a
+calibration, without the block following it. While it is set, every patch that
+reaches the predictor is held. The predictor treats a held patch as an
+abandoned patch (section 3.5 of the design specification): it issues no z
+command, leaves the height-map tile as it was, enters nothing in the tap
+history and writes no swath error. The errors of a held patch are measured
+against wherever the servo has put the stage, so they must not steer later
+patches or the next swath.
+
+``HOLD_Z`` is sampled once for each patch that has a swath, at its update
+start: the ``core_clk`` edge at which the patch's error reaches the predictor.
+That is the 32nd edge after the edge that samples the last beat of line 15 of
+the patch, or the 25th for a patch whose error is forced to zero (a patch
+weight of zero or below the least patch weight, section 3.4 of the design
+specification). The patch is held if ``HOLD_Z`` reads 1 in the cycle before
+that edge. Every effect of the hold on the patch follows that one sample, so a
+patch is held whole or updated whole.
+
+A write of ``CONTROL`` sets the register at the third ``core_clk`` edge after
+the edge that samples the write packet. A write whose register edge is the
+update start of a patch therefore does not act on that patch, since the sample
+reads the value from before the edge; it acts from the next patch on. A read of
+``CONTROL`` returns the value of ``HOLD_Z`` at the edge that takes the read.
+
+The hold does not change the following:
+
+* the counters: a patch is counted in ``LOW_CONFIDENCE`` whether held or not,
+  and a held patch issues no command, so it is never counted in
+  ``DROPPED_COMMANDS``;
+* the patch set, the tile counter and the swath state: a held patch takes its
+  tile index, and the next patch steps from it;
+* the tap-history clear of a swath start, which the predictor makes when the
+  first line-15 segment of the swath's first patch reaches the fit (section 3.4),
+  before that patch's update start, so a held patch takes the clear all the
+  same;
+* the height-map clear after a core reset, which runs whatever ``HOLD_Z``
+  holds, and the tile reads (section 7.3), which read the height map as the
+  updated patches left it.
+
+A core reset clears ``HOLD_Z``. The latency bound of section 4 of the design
+specification applies to the patches that issue a command.
+
 8. Scan
 =======
 
@@ -327,4 +378,8 @@ Swath start against patch start     As for a register write.
 Tag buffer, response against        The response goes next after the record in progress (section 4.3).
 segment records
 Two read packets                    The second is ignored and counted while the first is outstanding.
+``CONTROL`` write against the       The update start samples ``HOLD_Z`` as it was before the edge; a write
+update start of a patch             whose register edge is the update start acts from the next patch.
+Tile read against a held patch      A held patch neither reads nor writes the tile, so the tile read returns
+                                    the word as the last updated patch of that tile left it.
 ==================================  ========================================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 32555b7..61fb938 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -117,6 +117,9 @@ The predictor keeps the errors of the recent patches of the swath in a tap
 history h, with h[0] the current patch and h[i] the patch i places before it.
 Entries before the start of the swath are zero. Abandoned patches have no
 error and do not enter the history, and a low-confidence patch enters with 0.
+A patch held by ``HOLD_Z`` (section 7.4 of the interface specification) is
+treated as an abandoned patch: it issues no z command, writes no tile, enters
+no history and stores no swath error.
 For a patch with error E at tile t:
 
 .. code-block:: text
diff --git a/rtl/focus_est.sv b/rtl/focus_est.sv
index e35aac0..2a6d720 100644
--- a/rtl/focus_est.sv
+++ b/rtl/focus_est.sv
@@ -130,6 +130,7 @@ module focus_est #(
   logic        response_valid;
   logic [7:0]  response_address;
   logic [31:0] response_data;
+  logic        hold_z;
 
   packet_unit #(
     .PREDICTOR_TAPS (PREDICTOR_TAPS)
@@ -167,7 +168,8 @@ module focus_est #(
     .response_busy       (response_busy),
     .response_valid      (response_valid),
     .response_address    (response_address),
-    .response_data       (response_data)
+    .response_data       (response_data),
+    .hold_z              (hold_z)
   );
 
   // --------------------------------------------------------------------------
@@ -300,6 +302,7 @@ module focus_est #(
     .patch_clear_history (patch_clear_history),
     .patch_swath_valid   (patch_swath_valid),
     .result_valid        (result_valid),
+    .hold_z              (hold_z),
     .result_error        (result_error),
     .result_weight       (result_weight),
     .tile_read_request   (tile_read_request),
diff --git a/rtl/focus_pkg.sv b/rtl/focus_pkg.sv
index f3ac858..a2ba30a 100644
--- a/rtl/focus_pkg.sv
+++ b/rtl/focus_pkg.sv
@@ -46,6 +46,7 @@ package focus_pkg;
   localparam logic [7:0] ADDR_CONFIDENCE       = 8'h13;
   localparam logic [7:0] ADDR_GAINS            = 8'h14;
   localparam logic [7:0] ADDR_Z_BASE           = 8'h15;
+  localparam logic [7:0] ADDR_CONTROL          = 8'h16;
   localparam logic [7:0] ADDR_TILE_INDEX       = 8'h20;
   localparam logic [7:0] ADDR_TILE_LOW         = 8'h21;
   localparam logic [7:0] ADDR_TILE_HIGH        = 8'h22;
diff --git a/rtl/packet_unit.sv b/rtl/packet_unit.sv
index 0f7542c..deee81b 100644
--- a/rtl/packet_unit.sv
+++ b/rtl/packet_unit.sv
@@ -43,14 +43,16 @@ module packet_unit #(
   input  logic        response_busy,
   output logic        response_valid,
   output logic [7:0]  response_address,
-  output logic [31:0] response_data
+  output logic [31:0] response_data,
+
+  output logic        hold_z
 );
 
   import focus_pkg::*;
 
   localparam int          COUNTERS   = 6;
   localparam logic [7:0]  TAP_END    = ADDR_TAP_BASE + 8'(PREDICTOR_TAPS);
-  localparam logic [31:0] ID_VALUE   = {PACKET_KEY, 8'h01, 8'(PREDICTOR_TAPS)};
+  localparam logic [31:0] ID_VALUE   = {PACKET_KEY, 8'h02, 8'(PREDICTOR_TAPS)};
   localparam logic [15:0] COUNT_MAX  = 16'hFFFF;
 
   // Counter order follows the register map from BAD_PACKETS up
@@ -88,7 +90,8 @@ module packet_unit #(
   assign packet_known   = packet_opcode inside {OP_WRITE, OP_READ, OP_SWATH};
 
   assign packet_writable = packet_address inside {ADDR_NOISE, ADDR_WEIGHTS, ADDR_CURVATURE_MIN,
-                                                  ADDR_CONFIDENCE, ADDR_GAINS, ADDR_Z_BASE, ADDR_TILE_INDEX}
+                                                  ADDR_CONFIDENCE, ADDR_GAINS, ADDR_Z_BASE, ADDR_TILE_INDEX,
+                                                  ADDR_CONTROL}
                         || (packet_address >= ADDR_TAP_BASE && packet_address < TAP_END);
 
   // Writes to read-only or unused addresses never open the register clock
@@ -193,6 +196,21 @@ module packet_unit #(
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Control register
+  // --------------------------------------------------------------------------
+
+  // CONTROL is not part of the patch set and acts at once. Its flip-flop runs
+  // on the free-running clock, since packets are decoded while the register
+  // clock is stopped.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_z <= 1'b0;
+    end else if (config_write && decoded_address == ADDR_CONTROL) begin
+      hold_z <= decoded_data[0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Patch set and swath state
   // --------------------------------------------------------------------------
@@ -335,6 +353,7 @@ module packet_unit #(
       ADDR_GAINS:            read_value = {6'd0, shadow_gain_swath, 6'd0, shadow_gain_error};
       ADDR_Z_BASE:           read_value = {14'd0, shadow_z_base};
       ADDR_TILE_INDEX:       read_value = {23'd0, tile_index};
+      ADDR_CONTROL:          read_value = {31'd0, hold_z};
       default: begin
       end
     endcase
diff --git a/rtl/predictor.sv b/rtl/predictor.sv
index 81cadf0..e0bf707 100644
--- a/rtl/predictor.sv
+++ b/rtl/predictor.sv
@@ -20,6 +20,7 @@ module predictor #(
   input  logic                         patch_swath_valid,
 
   input  logic                         result_valid,
+  input  logic                         hold_z,
   input  logic [15:0]                  result_error,
   input  logic [12:0]                  result_weight,
 
@@ -100,7 +101,10 @@ module predictor #(
   logic [WEIGHT_SUM_W-1:0]   patch_weight;
   logic signed [ERROR_W-1:0] history [1:PREDICTOR_TAPS-1];
 
-  assign update_start = result_valid & set_swath_valid & clear_done;
+  // HOLD_Z is sampled once for each patch, in the cycle in which its result
+  // arrives. A held patch is treated as an abandoned one: no tile read or
+  // write, no z command, no history entry and no swath error.
+  assign update_start = result_valid & set_swath_valid & clear_done & ~hold_z;
 
   // Patch error and weight
   always_ff @(posedge gated_clk) begin
