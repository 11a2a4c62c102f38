// ============================================================================
// rdc_ing_frame.sv  Ingest port, packet framing and header decode (clk_ing)
// ============================================================================
//
// Stage A of the ingest pipeline: the accepted beat is registered, then
// classified against the packet state (doc/interface.rst section 3):
//
//   * a gate header whose gate number G has G mod 4 = part_id opens a gate
//     (ev_hdr; ev_hdr_only when ing_last is already set on the header);
//   * the 2,048 sample beats of an open gate (ev_smp, with bin and beat
//     index); the 2,048th one also gives ev_done;
//   * ing_last before the 2,048th sample beat ends the gate early (ev_early,
//     the beat itself carries no sample);
//   * on partition 0 only, the first payload beat of a configuration packet
//     (ev_cfg);
//   * everything else is discarded up to and including its last beat.
//
// ing_ready is a flop: high whenever the ingest domain (which includes the
// core reset synchronized into it) is out of reset and the configuration has
// been loaded.
//
// Discard after reset: the upstream engine is stalled, not reset, by a reset
// of this partition, and resumes its packet where it stopped. up_mid_q
// follows the upstream framing on every transferred beat and survives a
// reset of either domain alone, so that after such a reset the input is
// discarded up to the next header. It is cleared only while both domains are
// in reset at once (trk_clr), as at power-up.

module rdc_ing_frame
  import rdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,        // synchronous, ingest or core reset
  input  logic         trk_clr,      // both domains in reset: clear tracker
  input  logic         test_en,
  input  logic         cfg_loaded,
  input  logic [1:0]   part_id,
  // ingest port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic         ing_last,
  // stage A: registered beat and its classification
  output logic [127:0] a_data,
  output logic         ev_hdr,
  output logic         ev_hdr_only,
  output logic         ev_smp,
  output logic [3:0]   ev_k,
  output logic         ev_k0,        // ev_k == 0, from its own flop
  output logic [6:0]   ev_bin,
  output logic         ev_done,
  output logic         ev_early,
  output logic         ev_cfg
);

  localparam logic [1:0] ST_HDR  = 2'd0;   // next beat is a packet header
  localparam logic [1:0] ST_GATE = 2'd1;   // sample beats of an open gate
  localparam logic [1:0] ST_CFG  = 2'd2;   // first payload beat of a configuration packet
  localparam logic [1:0] ST_DISC = 2'd3;   // discard up to and including ing_last

  logic         ready_q;
  logic         accept;
  logic         a_v_q;
  logic         a_last_q;
  logic         up_mid_q;
  logic [1:0]   st_q, st_d;
  logic [10:0]  cnt_q, cnt_d;
  logic         gclk_a;

  assign ing_ready = ready_q;
  assign accept    = ing_valid & ready_q;

  // --------------------------------------------------------------------------
  // Input register (clock gated: loads only on a transferred beat)
  // --------------------------------------------------------------------------

  rdc_clock_gate u_cg_a (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_en),
    .gated_clk   (gclk_a)
  );

  always_ff @(posedge gclk_a)
    a_data <= ing_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      a_v_q    <= 1'b0;
      a_last_q <= 1'b0;
    end else begin
      ready_q  <= cfg_loaded;
      a_v_q    <= accept;
      a_last_q <= ing_last;
    end
  end

  // Upstream framing: no reset but the power-up one (see header)
  always_ff @(posedge clk) begin
    if (trk_clr)
      up_mid_q <= 1'b0;
    else if (accept)
      up_mid_q <= ~ing_last;
  end

  // --------------------------------------------------------------------------
  // Classification of the beat in stage A
  // --------------------------------------------------------------------------

  logic is_gate_hdr;
  logic is_cfg_hdr;

  assign is_gate_hdr = (a_data[127:124] == TYPE_GATE) && (a_data[1:0] == part_id);
  assign is_cfg_hdr  = (a_data[127:124] == TYPE_CONFIG) && (part_id == 2'd0) && !a_last_q;

  always_comb begin
    st_d        = st_q;
    cnt_d       = cnt_q;
    ev_hdr      = 1'b0;
    ev_hdr_only = 1'b0;
    ev_smp      = 1'b0;
    ev_done     = 1'b0;
    ev_early    = 1'b0;
    ev_cfg      = 1'b0;
    if (a_v_q) begin
      case (st_q)
        ST_HDR: begin
          if (is_gate_hdr) begin
            ev_hdr      = 1'b1;
            ev_hdr_only = a_last_q;
            cnt_d       = '0;
            st_d        = a_last_q ? ST_HDR : ST_GATE;
          end else if (is_cfg_hdr) begin
            st_d        = ST_CFG;
          end else begin
            st_d        = a_last_q ? ST_HDR : ST_DISC;
          end
        end
        ST_GATE: begin
          if (a_last_q && (cnt_q != 11'h7FF)) begin
            ev_early = 1'b1;
            st_d     = ST_HDR;
          end else begin
            ev_smp   = 1'b1;
            cnt_d    = cnt_q + 11'd1;
            if (cnt_q == 11'h7FF) begin
              ev_done = 1'b1;
              st_d    = a_last_q ? ST_HDR : ST_DISC;
            end
          end
        end
        ST_CFG: begin
          ev_cfg = 1'b1;
          st_d   = a_last_q ? ST_HDR : ST_DISC;
        end
        ST_DISC: begin
          if (a_last_q)
            st_d = ST_HDR;
        end
      endcase
    end
  end

  logic k0_q;

  assign ev_k   = cnt_q[3:0];
  assign ev_k0  = k0_q;
  assign ev_bin = cnt_q[10:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_q  <= up_mid_q ? ST_DISC : ST_HDR;
      cnt_q <= '0;
      k0_q  <= 1'b1;
    end else begin
      st_q  <= st_d;
      cnt_q <= cnt_d;
      k0_q  <= (cnt_d[3:0] == 4'd0);
    end
  end

endmodule
