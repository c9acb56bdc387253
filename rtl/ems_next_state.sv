module ems_next_state
  import ems_pkg::*;
(
  input  logic [3:0] opcode,
  input  logic       privileged,
  input  logic       wait_flag,
  input  logic       consume,
  input  logic [2:0] tag_operand,
  input  source_t    source,
  input  logic       hop_limit_reached,
  input  logic [3:0] tag,
  output outcome_t   outcome,
  output logic [3:0] new_tag,
  output logic       modifies
);

  logic privileged_opcode;
  logic full;
  logic waiters;

  assign privileged_opcode = (opcode == OP_PRIV_READ) | (opcode == OP_PRIV_WRITE) | (opcode == OP_TAG_READ);
  assign full = tag[TAG_FULL];
  assign waiters = tag[TAG_WAITERS];

  always_comb begin
    outcome = OUT_RETRY;
    new_tag = tag;

    if (source == SRC_RECORD_WRITE) begin
      outcome = OUT_RECORD_WRITE;
    end else if (source == SRC_RECORD_READ) begin
      outcome = OUT_RECORD_READ;
    end else if (source == SRC_SCRUB) begin
      outcome = OUT_STORE;
      new_tag = 4'b0000;
    // a cancel is a data action either way, so that the first one claims the line
    end else if (source == SRC_CANCEL) begin
      outcome = waiters ? OUT_WAKE : OUT_LOAD;
      new_tag[TAG_WAITERS] = 1'b0;
    end else if (opcode[3] | (privileged_opcode & ~privileged)) begin
      outcome = OUT_ILLEGAL;
    end else if (~privileged_opcode & tag[TAG_FORWARD]) begin
      outcome = hop_limit_reached ? OUT_HOP_LIMIT : OUT_FORWARD;
    end else if (~privileged_opcode & tag[TAG_TRAP]) begin
      outcome = OUT_TRAP;
    end else begin
      unique case (opcode)
        OP_LOAD: begin
          outcome = OUT_LOAD;
        end
        // a word with waiters holds its chain head, which only a wake may replace
        OP_STORE: begin
          outcome = waiters ? OUT_RETRY : OUT_STORE;
        end
        OP_FETCH_ADD: begin
          outcome = waiters ? OUT_RETRY : OUT_ADD;
        end
        OP_LOAD_FULL: begin
          if (full) begin
            outcome = OUT_LOAD;
            new_tag[TAG_FULL] = ~consume;
          end else if (wait_flag) begin
            outcome = OUT_APPEND;
            new_tag[TAG_WAITERS] = 1'b1;
          end
        end
        OP_STORE_EMPTY: begin
          if (~full) begin
            outcome = waiters ? OUT_WAKE : OUT_STORE;
            new_tag[TAG_FULL] = 1'b1;
            new_tag[TAG_WAITERS] = 1'b0;
          end
        end
        OP_PRIV_READ: begin
          outcome = OUT_LOAD;
        end
        OP_PRIV_WRITE: begin
          if (~waiters) begin
            outcome = OUT_STORE;
            new_tag = {1'b0, tag_operand};
          end
        end
        default: begin
          outcome = OUT_TAG;
        end
      endcase
    end
  end

  // data or tag changed
  always_comb begin
    unique case (outcome)
      OUT_STORE, OUT_ADD, OUT_APPEND, OUT_WAKE, OUT_RECORD_WRITE: modifies = 1'b1;
      default: modifies = new_tag != tag;
    endcase
  end

endmodule
