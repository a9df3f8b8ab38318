// Re-estimator a-posteriori read streams

module reest_stream (
  input  logic                  clk,
  input  logic                  rst_n,

  // Duo range of each stream, loaded at clear
  input  logic                  clear,
  input  logic [1:0]            stream_open,
  input  logic [1:0][9:0]       first_duo,
  input  logic [1:0][9:0]       last_duo,
  input  logic                  fetch,
  output logic                  idle,

  // Crossbar read port
  output logic                  app_request,
  input  logic                  app_ready,
  output logic [8:0]            app_duo,
  input  logic                  app_valid,
  input  logic [1:0][31:0]      app_word,
  input  logic [1:0][31:0]      app_q_word,

  // First four duos of each stream: sign in bits 7:0, |v| < 8 in bits 15:8
  output logic [1:0][3:0]       count,
  output logic [1:0][2:0]       present,
  output logic [1:0][3:0][15:0] window,
  input  logic [1:0]            pop,
  input  logic [1:0][1:0]       pop_count
);

  localparam int DEPTH = 8;

  logic [1:0][DEPTH-1:0][15:0] entry;
  logic [1:0][2:0]             head;
  logic [1:0][2:0]             tail;
  logic [1:0][3:0]             pending;
  logic [1:0][9:0]             next_duo;
  logic [1:0][10:0]            remaining;
  logic [1:0][9:0]             limit;
  logic [1:0]                  enabled;

  // Remember the stream of each request
  logic [15:0] order;
  logic [3:0]  order_write;
  logic [3:0]  order_read;

  // Pick the emptier stream that still has duos to read
  logic [1:0] eligible;
  logic [4:0] reserved0;
  logic [4:0] reserved1;
  logic       load;
  logic       chosen;

  assign reserved0 = 5'(count[0]) + 5'(pending[0]);
  assign reserved1 = 5'(count[1]) + 5'(pending[1]);
  assign eligible[0] = fetch && enabled[0] && next_duo[0] <= limit[0] && reserved0 < 5'(DEPTH);
  assign eligible[1] = fetch && enabled[1] && next_duo[1] <= limit[1] && reserved1 < 5'(DEPTH);
  assign chosen = eligible[1] && (!eligible[0] || reserved1 < reserved0);
  assign load = (eligible != 2'b00) && (!app_request || app_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_request <= 1'b0;
      app_duo <= '0;
    end else if (load) begin
      app_request <= 1'b1;
      app_duo <= next_duo[chosen][8:0];
    end else if (app_ready) begin
      app_request <= 1'b0;
    end
  end

  // Convert a response into signs and weak flags
  logic [15:0] converted;
  logic        response_stream;

  function automatic logic [1:0] classify(input logic signed [6:0] value);
    classify[0] = value > 7'sd0;
    classify[1] = value > -7'sd8 && value < 7'sd8;
  endfunction

  always_comb begin
    logic [1:0]        flags;
    logic signed [3:0] papp;
    converted = '0;
    for (int pair = 0; pair < 2; pair++) begin
      flags = classify(app_word[pair][6:0]);
      converted[4 * pair] = flags[0];
      converted[8 + 4 * pair] = flags[1];
      flags = classify(app_word[pair][13:7]);
      converted[4 * pair + 1] = flags[0];
      converted[8 + 4 * pair + 1] = flags[1];
      papp = app_word[pair][24:21];
      converted[4 * pair + 2] = papp > 4'sd0;
      converted[8 + 4 * pair + 2] = papp > -4'sd2 && papp < 4'sd2;
      flags = classify(app_q_word[pair][20:14]);
      converted[4 * pair + 3] = flags[0];
      converted[8 + 4 * pair + 3] = flags[1];
    end
  end

  assign response_stream = order[order_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
    end else if (clear) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (load) begin
        order[order_write] <= chosen;
        order_write <= order_write + 4'd1;
      end
      if (app_valid) begin
        order_read <= order_read + 4'd1;
      end
    end
  end

  // Buffer the responses of each stream
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic       written;
    logic       requested;
    logic [3:0] count_popped;

    assign count_popped = count[s] - 4'(pop_count[s]);

    assign written = app_valid && response_stream == 1'(s);
    assign requested = load && chosen == 1'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[s] <= '0;
        head[s] <= '0;
        tail[s] <= '0;
        count[s] <= '0;
        pending[s] <= '0;
        next_duo[s] <= '0;
        remaining[s] <= '0;
        limit[s] <= '0;
        enabled[s] <= 1'b0;
      end else if (clear) begin
        head[s] <= '0;
        tail[s] <= '0;
        count[s] <= '0;
        pending[s] <= '0;
        next_duo[s] <= first_duo[s];
        remaining[s] <= (stream_open[s] && first_duo[s] <= last_duo[s])
                        ? 11'(last_duo[s]) + 11'd1 - 11'(first_duo[s]) : 11'd0;
        limit[s] <= last_duo[s];
        enabled[s] <= stream_open[s];
      end else begin
        if (written) begin
          entry[s][tail[s]] <= converted;
          tail[s] <= tail[s] + 3'd1;
        end
        if (requested) begin
          next_duo[s] <= next_duo[s] + 10'd1;
        end
        pending[s] <= pending[s] + 4'(requested) - 4'(written);
        count[s] <= pop[s] ? count_popped + 4'(written) : count[s] + 4'(written);
        if (pop[s]) begin
          head[s] <= head[s] + 3'(pop_count[s]);
          remaining[s] <= remaining[s] - 11'(pop_count[s]);
        end
      end
    end

    // Show the window and the duos of it that the stream will ever read
    always_comb begin
      present[s] = (remaining[s] > 11'd4) ? 3'd4 : remaining[s][2:0];
      for (int j = 0; j < 4; j++) begin
        window[s][j] = entry[s][head[s] + 3'(j)];
      end
    end
  end

  assign idle = !app_request && pending == '0;

endmodule
