// Join of two dense record lists in order, keeping the first ten. Each joined
// record gets one more high bit, set when it came from the second list.

module tsc_record_join #(
  parameter int A_SIZE = 8,
  parameter int B_SIZE = 8,
  parameter int WIDTH = 15,
  parameter int COUNT_WIDTH = 4
) (
  input  logic [WIDTH*A_SIZE-1:0] a_records,
  input  logic [COUNT_WIDTH-1:0]  a_count,
  input  logic [WIDTH*B_SIZE-1:0] b_records,
  input  logic [COUNT_WIDTH-1:0]  b_count,
  output logic [10*WIDTH+9:0]     joined_records,
  output logic [COUNT_WIDTH:0]    joined_count
);

  assign joined_count = a_count + b_count;

  // Position i takes a[i] below a_count and b[i - a_count] from there on
  for (genvar i = 0; i < 10; i++) begin : g_position
    logic [WIDTH-1:0] from_b;

    always_comb begin
      from_b = '0;
      for (int k = 0; k < B_SIZE; k++) begin
        if (k <= i && int'(a_count) == i - k) begin
          from_b = b_records[WIDTH*k +: WIDTH];
        end
      end
    end

    if (i < A_SIZE) begin : g_both
      assign joined_records[(WIDTH+1)*i +: WIDTH+1] = (int'(a_count) > i) ? {1'b0, a_records[WIDTH*i +: WIDTH]} : {1'b1, from_b};
    end else begin : g_b_only
      assign joined_records[(WIDTH+1)*i +: WIDTH+1] = {1'b1, from_b};
    end
  end

endmodule
