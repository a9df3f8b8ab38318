// Carrier pair queue

module ingest_queue #(
  parameter int BEAT_WIDTH = 8,
  parameter int ESTIMATE_WIDTH = 8,
  parameter int DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // Beat fields at the tail
  input  logic                      push,
  input  logic [BEAT_WIDTH-1:0]     push_beat,

  // Estimate fields of the oldest entry without them
  input  logic                      fill,
  input  logic [ESTIMATE_WIDTH-1:0] fill_estimate,

  // Complete entries at the head
  input  logic                      pop,
  output logic                      head_valid,
  output logic [BEAT_WIDTH-1:0]     head_beat,
  output logic [ESTIMATE_WIDTH-1:0] head_estimate,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][BEAT_WIDTH-1:0]     beats;
  logic [DEPTH-1:0][ESTIMATE_WIDTH-1:0] estimates;
  logic [POINTER-1:0]                   head;
  logic [POINTER-1:0]                   tail;
  logic [POINTER-1:0]                   filled;
  logic [COUNT-1:0]                     complete;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    advance = (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // An entry whose estimate arrives now goes out at once
  assign head_valid = complete != '0 || fill;
  assign head_beat = beats[head];
  assign head_estimate = (complete == '0) ? fill_estimate : estimates[head];

  // Store the two halves of an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
    end else if (push) begin
      beats[tail] <= push_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimates <= '0;
    end else if (fill) begin
      estimates[filled] <= fill_estimate;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
      count <= '0;
      complete <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
      count <= '0;
      complete <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (fill) begin
        filled <= advance(filled);
      end
      if (pop) begin
        head <= advance(head);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (fill && !pop) begin
        complete <= complete + 1'b1;
      end else if (pop && !fill) begin
        complete <= complete - 1'b1;
      end
    end
  end

  // Check the flow control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (flush || !(push && !pop && count == COUNT'(DEPTH)))
        else $error("ingest_queue: push into a full queue");
      assert (flush || !(fill && complete == count))
        else $error("ingest_queue: fill without a waiting entry");
      assert (flush || !(pop && complete == '0 && !fill))
        else $error("ingest_queue: pop without a complete entry");
    end
  end

endmodule
