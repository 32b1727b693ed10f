module hohoe_sweep #(
  parameter int SETS = 256,
  parameter int WAYS = 6
) (
  input  logic clock,
  input  logic reset_n,

  input  logic start,
  output logic busy,

  output logic request,
  output logic write,
  output logic [$clog2(SETS)-1:0] set,
  output logic [WAYS-1:0] ways,
  input  logic grant,
  input  logic [WAYS-1:0] match
);

  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE = 3'd1,
    READ = 3'd2,
    CHECK = 3'd3,
    WRITE = 3'd4
  } state_t;

  state_t state;
  logic [WAYS-1:0] clear_ways;
  logic last_set;

  assign last_set = set == $clog2(SETS)'(SETS - 1);

  // after reset every set is written empty; a sweep reads each set and clears the matching ways
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= CLEAR;
      set <= '0;
    end else begin
      case (state)
        CLEAR: begin
          if (grant) begin
            set <= set + 1'b1;
            if (last_set) begin
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (start) begin
            state <= READ;
            set <= '0;
          end
        end
        READ: begin
          if (grant) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (match != '0) begin
            state <= WRITE;
          end else begin
            set <= set + 1'b1;
            state <= last_set ? IDLE : READ;
          end
        end
        WRITE: begin
          if (grant) begin
            set <= set + 1'b1;
            state <= last_set ? IDLE : READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data is valid only in the cycle after the read
  always_ff @(posedge clock) begin
    if (state == CHECK) begin
      clear_ways <= match;
    end
  end

  assign busy = state != IDLE;
  assign request = state == CLEAR || state == READ || state == WRITE;
  assign write = state == CLEAR || state == WRITE;
  assign ways = (state == WRITE) ? clear_ways : '1;

endmodule
