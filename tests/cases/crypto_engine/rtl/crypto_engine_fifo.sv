module crypto_engine_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             run,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             full
);

  logic [1:0][WIDTH-1:0] slot;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  stored_two;

  // gray pointers, 00 01 11 10
  // Push and pop each flip exactly one pointer register, so a push or pop
  // that changes near an edge (from the other clock, or from a register
  // being cleared) is taken whole or not at all.
  always_ff @(posedge clk) begin
    if (!run) begin
      write_pointer <= 2'b00;
      read_pointer  <= 2'b00;
    end else begin
      write_pointer[0] <= write_pointer[0] ^ (push && write_pointer[1] == write_pointer[0]);
      write_pointer[1] <= write_pointer[1] ^ (push && write_pointer[1] != write_pointer[0]);
      read_pointer[0]  <= read_pointer[0] ^ (pop && read_pointer[1] == read_pointer[0]);
      read_pointer[1]  <= read_pointer[1] ^ (pop && read_pointer[1] != read_pointer[0]);
    end
  end

  // the free slot is written every cycle, so the data never waits on push
  assign stored_two = (write_pointer ^ read_pointer) == 2'b11;

  always_ff @(posedge clk) begin
    if (!stored_two) slot[write_pointer[1] ^ write_pointer[0]] <= push_data;
  end

  // two entries let full come from registers and still pass a word every cycle
  assign head_valid = run && write_pointer != read_pointer;
  assign head       = slot[read_pointer[1] ^ read_pointer[0]];
  assign full       = !run || stored_two;

endmodule
