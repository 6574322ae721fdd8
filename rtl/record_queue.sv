// Record queue

module record_queue #(
  parameter int   BANKS = 2,
  localparam int  ADDRESS_BITS = (BANKS == 2) ? 9 : 7
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [63:0]             write_data,
  input  logic                    write_eop,
  output logic [ADDRESS_BITS:0]   free,
  output logic                    head_valid,
  output logic [63:0]             head_data,
  output logic                    head_sop,
  output logic                    head_eop,
  output logic                    head_complete,
  input  logic                    pop
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int BANK_BITS = (BANKS == 2) ? 1 : 0;
  localparam int ROW_BITS = ADDRESS_BITS - BANK_BITS;
  localparam int ENTRIES = 3;

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   stored;
  logic                    stored_empty;
  logic                    bypass;
  logic                    store;
  logic                    fetch;
  logic                    fetch_blocked;
  logic                    fetch_pending;
  logic [BANKS-1:0]        fetch_bank;
  logic                    fetch_eop;
  logic                    eop_flags [DEPTH];

  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        bank_read;
  logic [ROW_BITS-1:0]     bank_address [BANKS];
  logic [63:0]             bank_data [BANKS];
  logic [63:0]             fetched_data;

  logic                    taken;
  logic [ADDRESS_BITS-1:0] trailers;
  logic [ADDRESS_BITS-1:0] trailers_kept;
  logic [ADDRESS_BITS-1:0] trailers_popped;
  logic                    incoming_valid;
  logic [63:0]             incoming_data;
  logic                    incoming_eop;
  logic                    after_eop;
  logic [ENTRIES-1:0]      entry_valid;
  logic [63:0]             entry_data [ENTRIES];
  logic                    entry_sop [ENTRIES];
  logic                    entry_eop [ENTRIES];
  logic [ENTRIES-1:0]      popped_valid;
  logic [ENTRIES-1:0]      insert_kept;
  logic [ENTRIES-1:0]      insert_popped;
  logic [63:0]             kept_data [ENTRIES];
  logic                    kept_sop [ENTRIES];
  logic                    kept_eop [ENTRIES];
  logic [63:0]             popped_data [ENTRIES];
  logic                    popped_sop [ENTRIES];
  logic                    popped_eop [ENTRIES];

  // route the write around the banks when nothing is stored
  // Once the three-word output stage is full, writes go to the banks even when they are empty.
  assign stored_empty = stored == '0;
  assign bypass = write && stored_empty && !fetch_pending && !entry_valid[ENTRIES - 1];
  assign store = write && !bypass;

  // fetch when the output stage has room for the word in flight
  assign fetch_blocked = store && ((BANKS == 1) || (write_pointer[0] == read_pointer[0]));
  assign fetch = !stored_empty && !entry_valid[ENTRIES - 1] && !(entry_valid[ENTRIES - 2] && fetch_pending) && !fetch_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      fetch_pending <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store && !fetch) begin
        stored <= stored + 1'b1;
      end else if (fetch && !store) begin
        stored <= stored - 1'b1;
      end
      fetch_pending <= fetch;
    end
  end

  // keep the end-of-record flag beside each stored word
  always_ff @(posedge clk) begin
    if (store) begin
      eop_flags[write_pointer] <= write_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_eop <= eop_flags[read_pointer];
      for (int b = 0; b < BANKS; b++) begin
        fetch_bank[b] <= (BANKS == 1) || (read_pointer[0] == 1'(b));
      end
    end
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = store && ((BANKS == 1) || (write_pointer[0] == 1'(b)));
      bank_read[b] = fetch && ((BANKS == 1) || (read_pointer[0] == 1'(b)));
      if (bank_write[b]) begin
        bank_address[b] = write_pointer[ADDRESS_BITS-1 -: ROW_BITS];
      end else begin
        bank_address[b] = read_pointer[ADDRESS_BITS-1 -: ROW_BITS];
      end
    end
  end

  generate
    if (BANKS == 2) begin : g_video
      for (genvar b = 0; b < 2; b++) begin : g_bank
        ram_256x64 u_bank (
          .clk        (clk),
          .enable     (bank_write[b] || bank_read[b]),
          .write      (bank_write[b]),
          .address    (bank_address[b]),
          .write_data (write_data),
          .read_data  (bank_data[b]),
          .scan_en    (scan_en)
        );
      end
    end else begin : g_control
      ram_128x64 u_bank (
        .clk        (clk),
        .enable     (bank_write[0] || bank_read[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data),
        .read_data  (bank_data[0]),
        .scan_en    (scan_en)
      );
    end
  endgenerate

  always_comb begin
    fetched_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      fetched_data = fetched_data | (bank_data[b] & {64{fetch_bank[b]}});
    end
  end

  // fill the output stage in order
  // A word that follows an end of record starts the next one, so only the end flag is stored.
  assign incoming_valid = fetch_pending || bypass;
  assign incoming_data = fetch_pending ? fetched_data : write_data;
  assign incoming_eop = fetch_pending ? fetch_eop : write_eop;

  // prepare the stage with and without a pop
  // The merge decides pop late in the cycle, so it only selects between the two outcomes.
  // A pop with no head word selects the same outcome, because then every entry is empty.
  assign popped_valid = entry_valid >> 1;
  assign insert_kept = {ENTRIES{incoming_valid}} & ~entry_valid & {entry_valid[ENTRIES-2:0], 1'b1};
  assign insert_popped = {ENTRIES{incoming_valid}} & ~popped_valid & {popped_valid[ENTRIES-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_kept[i]) begin
        kept_data[i] = incoming_data;
        kept_sop[i] = after_eop;
        kept_eop[i] = incoming_eop;
      end else begin
        kept_data[i] = entry_data[i];
        kept_sop[i] = entry_sop[i];
        kept_eop[i] = entry_eop[i];
      end
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (insert_popped[i]) begin
        popped_data[i] = incoming_data;
        popped_sop[i] = after_eop;
        popped_eop[i] = incoming_eop;
      end else begin
        popped_data[i] = entry_data[i + 1];
        popped_sop[i] = entry_sop[i + 1];
        popped_eop[i] = entry_eop[i + 1];
      end
    end
    popped_data[ENTRIES - 1] = incoming_data;
    popped_sop[ENTRIES - 1] = after_eop;
    popped_eop[ENTRIES - 1] = incoming_eop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      after_eop <= 1'b1;
    end else begin
      if (pop) begin
        entry_valid <= popped_valid | insert_popped;
      end else begin
        entry_valid <= entry_valid | insert_kept;
      end
      if (incoming_valid) begin
        after_eop <= incoming_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pop) begin
        entry_data[i] <= popped_data[i];
        entry_sop[i] <= popped_sop[i];
        entry_eop[i] <= popped_eop[i];
      end else begin
        entry_data[i] <= kept_data[i];
        entry_sop[i] <= kept_sop[i];
        entry_eop[i] <= kept_eop[i];
      end
    end
  end

  // count free words, including those in the output stage
  assign taken = pop && entry_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= (ADDRESS_BITS + 1)'(DEPTH);
    end else if (write && !taken) begin
      free <= free - 1'b1;
    end else if (taken && !write) begin
      free <= free + 1'b1;
    end
  end

  // count the trailers in the queue
  // Records are written one after another, so the head record is complete while any trailer is
  // in the queue. Both outcomes of the late pop are prepared, as for the output stage.
  assign trailers_kept = trailers + ADDRESS_BITS'(write && write_eop);
  assign trailers_popped = trailers_kept - ADDRESS_BITS'(entry_valid[0] && entry_eop[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      trailers <= '0;
    end else if (pop) begin
      trailers <= trailers_popped;
    end else begin
      trailers <= trailers_kept;
    end
  end

  assign head_complete = trailers != '0;
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign head_sop = entry_sop[0];
  assign head_eop = entry_eop[0];

endmodule
