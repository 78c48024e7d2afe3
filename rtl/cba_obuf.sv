// Output buffer from checked packets to the transport port.
module cba_obuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ob_valid,
  output logic        ob_ready,
  input  logic [63:0] ob_data,
  input  logic        ob_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ob_last,     // the word position gives the packet end instead
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ob_stream,
  input  logic        ob_err,

  output logic        ts_valid,
  input  logic        ts_ready,
  output logic [63:0] ts_data,
  output logic [7:0]  ts_keep,
  output logic        ts_sop,
  output logic        ts_eop,
  output logic [1:0]  ts_stream,
  output logic        ts_err
);

  localparam int PREFETCH = 3;
  localparam int META     = 24;    // 523 buffered words touch at most 23 packets

  // STAGING FIFO
  logic        stage_push;
  logic        stage_pop;
  logic [63:0] stage_head;
  logic        stage_not_empty;
  logic [3:0]  stage_count;
  logic [3:0]  stage_count_next;

  assign stage_push       = ob_valid && ob_ready;
  assign stage_count_next = stage_count + {3'd0, stage_push} - {3'd0, stage_pop};

  cba_pack_fifo #(
    .WIDTH (64)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (stage_push),
    .push_data   (ob_data),
    .pop         (stage_pop),
    .head        (stage_head),
    .not_empty   (stage_not_empty),
    .count       (stage_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_ready <= 1'b0;
    end else begin
      ob_ready <= (stage_count_next != 4'd8);
    end
  end

  // PACKET SIDEBAND
  logic [2:0]  meta [META];
  logic [4:0]  meta_write_ptr;
  logic [4:0]  meta_read_ptr;
  logic [2:0]  meta_head;
  logic        meta_write;
  logic        meta_read;

  assign meta_write = stage_push && ob_first;
  assign meta_head  = meta[meta_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_write_ptr <= '0;
      meta_read_ptr  <= '0;
    end else begin
      if (meta_write) begin
        meta_write_ptr <= (meta_write_ptr == 5'(META - 1)) ? 5'd0 : meta_write_ptr + 5'd1;
      end
      if (meta_read) begin
        meta_read_ptr <= (meta_read_ptr == 5'(META - 1)) ? 5'd0 : meta_read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_write) begin
      meta[meta_write_ptr] <= {ob_stream, ob_err};
    end
  end

  // OUTPUT FIFO SRAM
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic [63:0] read_word;          // register at the SRAM pins
  logic [9:0]  sram_count;
  logic [8:0]  sram_write_ptr;
  logic [8:0]  sram_read_ptr;
  logic        read_issue;
  logic        read_pending;       // SRAM access under way
  logic        read_arrived;       // read_word holds a new word
  logic        bypass;
  logic        sram_write;

  logic [63:0] prefetch [PREFETCH];
  logic [1:0]  prefetch_count;
  logic [1:0]  prefetch_write_ptr;
  logic [1:0]  prefetch_read_ptr;
  logic        prefetch_push;
  logic        prefetch_pop;
  logic        skid_valid;
  logic [2:0]  committed;

  // Reads are counted against the prefetch places from the cycle they are issued,
  // since the SRAM pipeline cannot stall. Three places cover the three-cycle loop
  // from a pop to the word it frees landing, so the drain runs at one word per cycle.
  assign prefetch_pop = (prefetch_count != 2'd0) && !skid_valid;
  assign committed    = {1'b0, prefetch_count} + {2'd0, read_pending} + {2'd0, read_arrived} - {2'd0, prefetch_pop};
  assign read_issue   = (sram_count != 10'd0) && (committed < 3'(PREFETCH));
  assign bypass       = (sram_count == 10'd0)
                     && !read_pending
                     && !read_arrived
                     && stage_not_empty
                     && (committed < 3'(PREFETCH));
  assign sram_write   = stage_not_empty && !read_issue && !bypass && !sram_count[9];
  assign stage_pop    = bypass || sram_write;

  assign sram_men  = read_issue || sram_write;
  assign sram_wen  = sram_write;
  assign sram_ren  = read_issue;
  assign sram_addr = read_issue ? sram_read_ptr : sram_write_ptr;

  cba_sram_512x64 u_sram (
    .clk   (clk),
    .men   (sram_men),
    .wen   (sram_wen),
    .ren   (sram_ren),
    .addr  (sram_addr),
    .wdata (stage_head),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_count     <= '0;
      sram_write_ptr <= '0;
      sram_read_ptr  <= '0;
      read_pending   <= 1'b0;
      read_arrived   <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_arrived <= read_pending;
      if (sram_write) begin
        sram_write_ptr <= sram_write_ptr + 9'd1;
      end
      if (read_issue) begin
        sram_read_ptr <= sram_read_ptr + 9'd1;
      end
      sram_count <= sram_count + {9'd0, sram_write} - {9'd0, read_issue};
    end
  end

  // PREFETCH STAGE
  assign prefetch_push = read_arrived || bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count     <= '0;
      prefetch_write_ptr <= '0;
      prefetch_read_ptr  <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_write_ptr <= (prefetch_write_ptr == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_write_ptr + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_read_ptr <= (prefetch_read_ptr == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_read_ptr + 2'd1;
      end
      prefetch_count <= prefetch_count + {1'b0, prefetch_push} - {1'b0, prefetch_pop};
    end
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic gated_clk;

    cba_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_push && (prefetch_write_ptr == i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [63:0] value;

    always_ff @(posedge gated_clk) begin
      value <= read_arrived ? read_word : stage_head;
    end

    assign prefetch[i] = value;
  end

  // WORD POSITION
  logic [4:0]  position;
  logic [63:0] next_data;
  logic [5:0]  next_side;          // lower keep half, sop, eop, stream, err

  assign meta_read = prefetch_pop && (position == 5'd23);
  assign next_data = prefetch[prefetch_read_ptr];
  assign next_side = {position != 5'd23, position == 5'd0, position == 5'd23, meta_head};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (prefetch_pop) begin
      position <= (position == 5'd23) ? 5'd0 : position + 5'd1;
    end
  end

  // TRANSPORT REGISTER AND SKID
  // ts_keep is 8'hFF or 8'hF0 on every word, so each half is one register. The
  // upper half is set by the first word after reset and needs no skid copy.
  logic [63:0] skid_data;
  logic [5:0]  skid_side;
  logic        main_free;
  logic        keep_upper;
  logic        keep_lower;

  assign main_free = !ts_valid || ts_ready;
  assign ts_keep   = {{4{keep_upper}}, {4{keep_lower}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid   <= 1'b0;
      skid_valid <= 1'b0;
      keep_upper <= 1'b0;
      keep_lower <= 1'b0;
      ts_sop     <= 1'b0;
      ts_eop     <= 1'b0;
      ts_stream  <= '0;
      ts_err     <= 1'b0;
    end else if (main_free) begin
      if (skid_valid) begin
        skid_valid <= 1'b0;
        keep_upper <= 1'b1;
        {keep_lower, ts_sop, ts_eop, ts_stream, ts_err} <= skid_side;
      end else if (prefetch_pop) begin
        ts_valid   <= 1'b1;
        keep_upper <= 1'b1;
        {keep_lower, ts_sop, ts_eop, ts_stream, ts_err} <= next_side;
      end else begin
        ts_valid <= 1'b0;
      end
    end else if (prefetch_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        ts_data <= skid_data;
      end else if (prefetch_pop) begin
        ts_data <= next_data;
      end
    end else if (prefetch_pop) begin
      skid_data <= next_data;
      skid_side <= next_side;
    end
  end

endmodule
