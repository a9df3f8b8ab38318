// MAC output unit

module output_unit (
  input  logic             clk,
  input  logic             rst_n,

  // Sequencer
  input  logic             start,
  input  logic [7:0]       status,
  output logic             done,

  // Sign reads through the crossbar
  output logic             sign_request,
  output logic [9:0]       sign_address,
  input  logic             sign_valid,
  input  logic [1:0][31:0] sign_word,

  // MAC port
  output logic             mac_valid,
  input  logic             mac_ready,
  output logic [31:0]      mac_data,
  output logic             mac_last,
  output logic [7:0]       mac_status
);

  logic        pending_valid;
  logic [31:0] pending_data;
  logic        pending_last;
  logic        load_output;

  // Issue the reads, two pairs per cycle, 64 words of 16 pairs
  logic       reading;
  logic [5:0] read_word;
  logic [2:0] read_slot;
  logic [1:0] outstanding;
  logic       word_started;
  logic       word_completed;
  logic       slots_free;

  assign slots_free = (2'(mac_valid) + 2'(pending_valid) + outstanding) < 2'd2;
  assign word_started = reading && read_slot == 3'd0 && slots_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_slot <= '0;
      sign_request <= 1'b0;
      sign_address <= '0;
    end else begin
      sign_request <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        read_word <= '0;
        read_slot <= '0;
      end else if (reading && (read_slot != 3'd0 || slots_free)) begin
        sign_request <= 1'b1;
        sign_address <= {read_word, read_slot, 1'b0};
        read_slot <= read_slot + 1'b1;
        if (read_slot == 3'd7) begin
          read_word <= read_word + 1'b1;
          if (read_word == 6'd63) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  // Count words between their first read and their completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start) begin
      outstanding <= '0;
    end else if (word_started && !word_completed) begin
      outstanding <= outstanding + 1'b1;
    end else if (word_completed && !word_started) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // Take A and B of each pair, 1 where the field is above 0
  logic [3:0] signs;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      signs[2 * w] = !sign_word[w][6] && sign_word[w][5:0] != 6'd0;
      signs[2 * w + 1] = !sign_word[w][13] && sign_word[w][12:7] != 6'd0;
    end
  end

  // Assemble a word from eight responses, first pair in the low bits
  logic [31:0] assembly;
  logic [2:0]  response_slot;
  logic [5:0]  response_word;
  logic [31:0] completed_data;
  logic        completed_last;

  assign word_completed = sign_valid && response_slot == 3'd7;
  assign completed_data = {signs, assembly[31:4]};
  assign completed_last = response_word == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      response_slot <= '0;
      response_word <= '0;
    end else if (start) begin
      response_slot <= '0;
      response_word <= '0;
    end else if (sign_valid) begin
      assembly <= completed_data;
      response_slot <= response_slot + 1'b1;
      if (response_slot == 3'd7) begin
        response_word <= response_word + 1'b1;
      end
    end
  end

  // Hold a finished word while the MAC port is busy
  assign load_output = !mac_valid || mac_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_data <= '0;
      pending_last <= 1'b0;
    end else begin
      if (word_completed && (pending_valid || !load_output)) begin
        pending_valid <= 1'b1;
        pending_data <= completed_data;
        pending_last <= completed_last;
      end else if (load_output) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Drive the MAC port from flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_data <= '0;
      mac_last <= 1'b0;
      mac_status <= '0;
    end else if (load_output) begin
      if (pending_valid) begin
        mac_valid <= 1'b1;
        mac_data <= pending_data;
        mac_last <= pending_last;
        mac_status <= pending_last ? status : 8'd0;
      end else if (word_completed) begin
        mac_valid <= 1'b1;
        mac_data <= completed_data;
        mac_last <= completed_last;
        mac_status <= completed_last ? status : 8'd0;
      end else begin
        mac_valid <= 1'b0;
        mac_last <= 1'b0;
        mac_status <= 8'd0;
      end
    end
  end

  // Report the block's last word taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= mac_valid && mac_ready && mac_last;
    end
  end

endmodule
