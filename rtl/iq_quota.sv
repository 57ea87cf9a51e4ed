module iq_quota #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [27:0] occupancy,
  input  logic [3:0]  stall,
  input  logic [15:0] interval,
  input  logic        interval_write,
  input  logic [3:0]  quota_write,
  input  logic [6:0]  quota_write_value,
  output logic [27:0] quota,
  output logic [63:0] stalls,
  output logic [27:0] peak
);

  localparam logic [6:0] QUOTA_RESET = 7'(ENTRIES / 4);
  localparam logic [6:0] QUOTA_MAX_RECEIVER = 7'(ENTRIES - 4);

  logic [15:0]            position;
  logic                   interval_end;
  logic [3:0][15:0]       stall_count;
  logic [3:0][15:0]       stall_total;
  logic [3:0][6:0]        peak_count;
  logic [3:0][6:0]        peak_total;
  logic [3:0][15:0]       stalls_value;
  logic [3:0][6:0]        peak_value;
  logic [3:0][6:0]        quota_value;
  logic signed [7:0]      spare [4];
  logic [3:0]             receive;
  logic [3:0]             donor;
  logic [3:0]             can_give;
  logic [3:0]             can_take;
  logic                   move_due;
  logic                   donor_ready;
  logic                   receiver_ready;
  logic                   move;

  assign quota = quota_value;
  assign stalls = stalls_value;
  assign peak = peak_value;

  // interval timer
  assign interval_end = interval != 16'd0 && position == interval && !interval_write;

  always_ff @(posedge clk) begin
    if (reset || interval_write || interval_end) position <= 16'd1;
    else position <= position + 16'd1;
  end

  // stall and peak counts
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      stall_total[t] = stall_count[t] + 16'(stall[t]);
      peak_total[t] = occupancy[7*t +: 7] > peak_count[t] ? occupancy[7*t +: 7] : peak_count[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || interval_write || interval_end) begin
      stall_count <= '0;
      peak_count <= '0;
    end else begin
      stall_count <= stall_total;
      peak_count <= peak_total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stalls_value <= '0;
      peak_value <= '0;
      move_due <= 1'b0;
    end else begin
      if (interval_end) begin
        stalls_value <= stall_total;
        peak_value <= peak_total;
      end
      move_due <= interval_end;
    end
  end

  // receiver: most stalls, lowest number on a tie
  // donor: largest spare among the others, lowest number on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      spare[i] = {1'b0, quota_value[i]} - {1'b0, peak_value[i]};
    end
    for (int i = 0; i < 4; i++) begin
      receive[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) receive[i] &= stalls_value[i] > stalls_value[j];
        if (j > i) receive[i] &= stalls_value[i] >= stalls_value[j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      donor[i] = !receive[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) donor[i] &= receive[j] || spare[i] > spare[j];
        if (j > i) donor[i] &= receive[j] || spare[i] >= spare[j];
      end
      can_give[i] = spare[i] >= 8'sd4 && quota_value[i] >= 7'd8;
      can_take[i] = quota_value[i] <= QUOTA_MAX_RECEIVER;
    end
  end

  assign donor_ready = (donor & can_give) != 4'd0;
  assign receiver_ready = (receive & can_take) != 4'd0 && stalls_value != '0;

  // a ring write of any quota in the same cycle cancels the move
  assign move = move_due && donor_ready && receiver_ready && quota_write == 4'd0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (reset) quota_value[t] <= QUOTA_RESET;
      else if (quota_write[t]) quota_value[t] <= quota_write_value;
      else if (move && receive[t]) quota_value[t] <= quota_value[t] + 7'd4;
      else if (move && donor[t]) quota_value[t] <= quota_value[t] - 7'd4;
    end
  end

endmodule
