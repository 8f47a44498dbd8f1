module write_path_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     slots [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

  // The head is a register that always holds slots[read_pointer] while the FIFO is not empty, so the
  // wide selects behind it start from flops instead of the slot multiplexer. A pop loads the next slot,
  // or the word pushed in the same cycle when that slot is being written; a push into an empty FIFO
  // loads the word pushed.
  logic [WIDTH-1:0]     head_q;
  logic [POINTER_W-1:0] next_pointer;

  assign next_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (pop && (count > (POINTER_W+1)'(1))) begin
      head_q <= slots[next_pointer];
    end else if (push && (pop || (count == '0))) begin
      head_q <= push_data;
    end
  end

  assign head = head_q;
  assign not_empty = (count != '0);

endmodule
