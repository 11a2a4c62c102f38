// ============================================================================
// rdc_port_checks.sv  Partition stream and clock-gate checks, bound in
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Kept stream at the partition's port
// ============================================================================

module rdc_kept_check
  import rdc_pkg::*;
  import rdc_tb_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         kept_valid,
  input logic         kept_ready,
  input logic [1:0]   kept_kind,
  input logic [127:0] kept_data,
  input logic [6:0]   kept_bin,
  input logic [1:0]   cfg_part_id
);

  bit           open      = 0;
  int           words     = 0;
  int           cell_bin  = -1;
  int           prior_bin = -1;
  logic [127:0] sent      = '0;

  function automatic void fail(string msg);
    reporter::now_ns = $realtime;
    reporter::error($sformatf("partition %0d: %s", cfg_part_id, msg));
  endfunction

  // Records in flight when the pin falls belong to the windows that the
  // core reset clears, so the stream starts afresh
  always @(posedge clk_core) begin
    if (!rst_core_n || !records_judged) begin
      open  = 0;
      words = 0;
    end else if (kept_valid === 1'b1 && kept_ready === 1'b1) begin
      case (kept_kind)
        KIND_HEAD: begin
          if (open)
            fail($sformatf("header of gate %0d inside a gate", kept_data[23:0]));
          open      = 1;
          words     = 0;
          prior_bin = -1;
          sent      = '0;
        end

        KIND_WORD: begin
          if (!open)
            fail("cell word outside a gate");
          if (words == 0) begin
            if (int'(kept_bin) <= prior_bin)
              fail($sformatf("cell of bin %0d after bin %0d", kept_bin, prior_bin));
            cell_bin = int'(kept_bin);
          end else if (int'(kept_bin) != cell_bin) begin
            fail($sformatf("word %0d of bin %0d carries bin %0d", words, cell_bin, kept_bin));
          end
          words++;
          if (words == BEATS_PER_BIN) begin
            sent[cell_bin] = 1'b1;
            prior_bin      = cell_bin;
            words          = 0;
          end
        end

        // A zero bitmap ends a gate early, also in mid-cell after an ingest
        // reset. Any other bitmap names exactly the cells sent in the gate.
        KIND_END: begin
          if (!open)
            fail("end record outside a gate");
          else if (kept_data != '0 && (kept_data != sent || words != 0))
            fail($sformatf("end record bitmap %032h, cells sent %032h", kept_data, sent));
          else if (kept_data != '0)
            ends_judged++;
          open  = 0;
          words = 0;
        end

        default: begin
          if (open)
            fail("configuration record inside a gate");
          if (cfg_part_id != 2'd0)
            fail("configuration record");
        end
      endcase
    end
  end

endmodule

// ============================================================================
// Clock gates while scan_en is high
// ============================================================================

// The testbench samples every gate through gates_sampled at times when
// every clock that has just risen is still high
module rdc_gate_check
  import rdc_tb_pkg::*;
(
  input wire GCLK,
  input wire CLK,
  input wire ENA,
  input wire SE
);

  bit missed = 0;

  initial
    gates_bound++;

  always @(gates_sampled) begin
    gates_judged++;
    if (CLK === 1'b1 && GCLK !== 1'b1 && !missed) begin
      missed = 1;
      reporter::now_ns = $realtime;
      reporter::error($sformatf("%m: gated clock low while its clock is high with scan_en high"));
    end
  end

endmodule

bind rdc_ingest        rdc_kept_check u_kept_check (.*);
bind ICGx1_ASAP7_75t_R rdc_gate_check u_gate_check (.*);
