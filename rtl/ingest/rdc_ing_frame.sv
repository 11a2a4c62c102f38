// ============================================================================
// rdc_ing_frame.sv  Ingest port, packet framing and header decode (clk_ing)
// ============================================================================

module rdc_ing_frame
  import rdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trk_clr,      // both domains in reset
  input  logic         test_en,
  input  logic         cfg_loaded,
  input  logic [1:0]   part_id,
  // ingest port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic         ing_last,
  // stage A beat and events
  output logic [127:0] a_data,
  output logic         ev_hdr,
  output logic         ev_hdr_only,
  output logic         ev_smp,
  output logic [3:0]   ev_k,
  output logic         ev_k0,        // ev_k == 0, registered apart
  output logic [6:0]   ev_bin,
  output logic         ev_done,
  output logic         ev_early,
  output logic         ev_cfg
);

  localparam logic [1:0] ST_HDR  = 2'd0;   // packet header next
  localparam logic [1:0] ST_GATE = 2'd1;   // sample beats of a gate
  localparam logic [1:0] ST_CFG  = 2'd2;   // first configuration payload beat
  localparam logic [1:0] ST_DISC = 2'd3;   // discard through ing_last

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
  // Input register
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

  // A reset of this partition stalls the upstream engine without resetting
  // it, so it resumes mid-packet. up_mid_q therefore survives a reset of
  // either domain alone and sends stage A to ST_DISC until the next header.
  always_ff @(posedge clk) begin
    if (trk_clr)
      up_mid_q <= 1'b0;
    else if (accept)
      up_mid_q <= ~ing_last;
  end

  // --------------------------------------------------------------------------
  // Stage A classification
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

  // Beat index and bin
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
