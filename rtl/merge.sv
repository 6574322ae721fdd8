// Output merge

module merge (
  input  logic         clk,
  input  logic         rst,
  input  logic [9:0]   head_valid,
  input  logic [639:0] head_data,
  input  logic [9:0]   head_sop,
  input  logic [9:0]   head_eop,
  input  logic [9:0]   head_complete,
  output logic [9:0]   head_pop,
  input  logic         out_credit,
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop
);

  localparam int SOURCES = 10;

  logic [SOURCES-1:0]              header_waiting;
  logic                            complete_waiting;
  logic [SOURCES-1:0]              snapshot_valid;
  logic [SOURCES-1:0][SOURCES-1:0] top_differs;
  logic [SOURCES-1:0][SOURCES-1:0] upper_less;
  logic [SOURCES-1:0][SOURCES-1:0] upper_equal;
  logic [SOURCES-1:0][SOURCES-1:0] lower_less;
  logic [SOURCES-1:0][SOURCES-1:0] low_borrow;
  logic [SOURCES-1:0][SOURCES-1:0] high_sign;
  logic [SOURCES-1:0][SOURCES-1:0] high_sign_borrow;
  logic [SOURCES-1:0][SOURCES-1:0] pair_older;
  logic [SOURCES-1:0]              candidate;
  logic [SOURCES-1:0]              winner;
  logic [SOURCES-1:0]              lowest;
  logic                            lower_valid;
  logic [SOURCES-1:0]              choice;
  logic [SOURCES-1:0]              chosen;
  logic                            chosen_any;
  logic                            circle;
  logic [SOURCES-1:0]              select;
  logic [SOURCES-1:0]              current_source;
  logic                            in_record;
  logic [1:0]                      settle;
  logic                            record_send;
  logic                            idle_send;
  logic [9:0]                      credit_count;
  logic                            credit_available;
  logic                            send;
  logic [63:0]                     send_data;
  logic                            send_sop;
  logic                            send_eop;
  logic [9:0]                      count_with_credit;
  logic [9:0]                      count_without_credit;
  logic                            available_with_credit;
  logic                            available_without_credit;

  // take a snapshot of the header heads
  // While any waiting record is complete, records still being written are left out, because
  // one of them holds the output for as long as the decoder takes to make it. A head popped
  // in this cycle is left out, because its stamp is gone by the next edge. The pop is not
  // in the complete term, since a header that leaves starts a record of at least four cycles.
  assign header_waiting = head_valid & head_sop;
  assign complete_waiting = |(header_waiting & head_complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_valid <= '0;
    end else begin
      snapshot_valid <= header_waiting & (head_complete | {SOURCES{!complete_waiting}}) & ~head_pop;
    end
  end

  // compare the stamp halves of every pair
  // The sign of b - a is bit 31 of a XOR b XOR (b[30:0] < a[30:0]). The last term is split at
  // bit 16 and both outcomes of the upper part are kept, so no 31-bit compare sits in one cycle.
  always_comb begin
    for (int a = 0; a < SOURCES; a++) begin
      for (int b = 0; b < SOURCES; b++) begin
        top_differs[a][b] = head_data[64*b+31] ^ head_data[64*a+31];
        upper_less[a][b] = head_data[64*b+16 +: 15] < head_data[64*a+16 +: 15];
        upper_equal[a][b] = head_data[64*b+16 +: 15] == head_data[64*a+16 +: 15];
        lower_less[a][b] = head_data[64*b +: 16] < head_data[64*a +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < SOURCES; a++) begin
      for (int b = 0; b < SOURCES; b++) begin
        if (a < b) begin
          low_borrow[a][b] <= lower_less[a][b];
          high_sign[a][b] <= top_differs[a][b] ^ upper_less[a][b];
          high_sign_borrow[a][b] <= top_differs[a][b] ^ (upper_less[a][b] | upper_equal[a][b]);
        end else begin
          low_borrow[a][b] <= 1'b0;
          high_sign[a][b] <= 1'b0;
          high_sign_borrow[a][b] <= 1'b0;
        end
      end
    end
  end

  // resolve the sign: pair_older[a][b] (a < b) when stamp b is strictly older than stamp a
  always_comb begin
    for (int a = 0; a < SOURCES; a++) begin
      for (int b = 0; b < SOURCES; b++) begin
        pair_older[a][b] = low_borrow[a][b] ? high_sign_borrow[a][b] : high_sign[a][b];
      end
    end
  end

  // drop the header that leaves in this cycle
  assign candidate = snapshot_valid & ~(chosen & {SOURCES{idle_send}});

  // find the candidate that beats every other one
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (!candidate[j] | pair_older[j][i]);
        end else if (j > i) begin
          winner[i] = winner[i] & (!candidate[j] | !pair_older[i][j]);
        end
      end
    end
  end

  // fall back to the lowest index
  // Stamps 2^31 or more apart can compare in a circle, and then nobody wins outright.
  // The lowest index is taken one cycle after such a circle is seen, to keep the choice shallow.
  always_comb begin
    lower_valid = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      lowest[i] = candidate[i] & !lower_valid;
      lower_valid = lower_valid | candidate[i];
    end
  end

  assign choice = circle ? lowest : winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen <= '0;
      chosen_any <= 1'b0;
      circle <= 1'b0;
    end else begin
      chosen <= choice;
      chosen_any <= circle ? |candidate : |winner;
      circle <= (|candidate) & !(|winner);
    end
  end

  // pick the source for this cycle
  // A chosen header is still at its head, because a source holds its head until the pop.
  assign record_send = in_record & credit_available & (|(current_source & head_valid));
  assign idle_send = !in_record & !settle[0] & credit_available & chosen_any;
  assign send = record_send | idle_send;
  assign select = in_record ? current_source : chosen;
  assign head_pop = in_record ? current_source & head_valid & {SOURCES{credit_available}} : chosen & {SOURCES{idle_send}};

  always_comb begin
    send_data = '0;
    send_sop = 1'b0;
    send_eop = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      send_data = send_data | (head_data[64*i +: 64] & {64{select[i]}});
      send_sop = send_sop | (head_sop[i] & select[i]);
      send_eop = send_eop | (head_eop[i] & select[i]);
    end
  end

  // track the record in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
      current_source <= '0;
    end else if (send) begin
      in_record <= !send_eop;
      current_source <= select;
    end
  end

  // wait two cycles after a trailer
  // The finished source shows its next header one cycle after the trailer's pop, and the
  // choice needs two more cycles to compare it, so the oldest header is never passed over.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
    end else if (send && send_eop) begin
      settle <= 2'b11;
    end else begin
      settle <= {1'b0, settle[1]};
    end
  end

  // register the output word
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else begin
      out_valid <= send;
      out_sop <= send & send_sop;
      out_eop <= send & send_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= send_data;
    end
  end

  // count credits
  // The late out_credit input only selects between two counts that are prepared from send.
  assign count_without_credit = send ? credit_count - 10'd1 : credit_count;
  assign count_with_credit = send ? credit_count : credit_count + 10'd1;
  assign available_without_credit = send ? (|credit_count[9:1]) : credit_available;
  assign available_with_credit = send ? credit_available : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      credit_available <= 1'b0;
    end else if (out_credit) begin
      credit_count <= count_with_credit;
      credit_available <= available_with_credit;
    end else begin
      credit_count <= count_without_credit;
      credit_available <= available_without_credit;
    end
  end

endmodule
