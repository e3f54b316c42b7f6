// ----------------------------------------------------------------------------
// sce_index_translator.sv  Dense index walk over the prefix table
// ----------------------------------------------------------------------------

module sce_index_translator (
  input  logic            clk,
  input  logic            reset,

  // prefix load port
  input  logic            prefix_write,
  input  logic [7:0]      prefix_address,
  input  logic [31:0]     prefix_data,

  // walk control
  input  logic            walk_start,
  input  logic [8:0]      columns,
  input  logic [8:0]      entries,

  // pair records, oldest first
  input  logic            pair_pop,
  output logic [1:0]      pair_in_range,
  output logic [1:0]      pair_opens,
  output logic [1:0][7:0] pair_column,
  output logic [1:0][5:0] pair_row_high,
  output logic [1:0][5:0] pair_row_low,
  output logic [12:0]     slice_end
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PAIR_DEPTH  = 4;

  // ==========================================================================
  // Prefix table
  // ==========================================================================

  logic       fetch_read;
  logic [8:0] fetch_index;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 31:21 of an entry are zero
  logic [31:0] prefix_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sce_sram_256x32 u_prefix (
    .clk        (clk),
    .enable     (prefix_write | fetch_read),
    .write      (prefix_write),
    .address    (prefix_write ? prefix_address : fetch_index[7:0]),
    .write_data (prefix_data),
    .read_data  (prefix_read_data)
  );

  // ==========================================================================
  // Entry fetch
  // ==========================================================================

  logic       fetching;
  logic       fetch_pending;
  logic [8:0] pending_index;
  logic       fetched_inside;

  logic [QUEUE_DEPTH-1:0]       queue_inside;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_column;
  logic [QUEUE_DEPTH-1:0][12:0] queue_end;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_pop;

  // The entry count is held from the start, because a prefix load accepted
  // under the lock restarts the load unit's count while the slice runs.
  logic [8:0] slice_entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_entries <= 9'd0;
    end else if (walk_start) begin
      slice_entries <= entries;
    end
  end

  // An entry belongs to the slice while it is stored and its column is below C.
  assign fetched_inside = (pending_index < slice_entries)
                        && ({1'b0, prefix_read_data[20:13]} < columns);

  assign fetch_read = fetching
                    && (queue_count + {2'b0, fetch_pending} < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      fetching      <= walk_start;
      fetch_pending <= 1'b0;
      fetch_index   <= '0;
      pending_index <= '0;
    end else begin
      fetch_pending <= fetch_read;
      if (fetch_read) begin
        fetch_index   <= fetch_index + 9'd1;
        pending_index <= fetch_index;
      end
      if (fetch_pending && !fetched_inside) begin
        fetching <= 1'b0;
      end
    end
  end

  // queue of fetched entries
  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (fetch_pending) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, fetch_pending} - {2'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      queue_inside[queue_tail] <= fetched_inside;
      queue_column[queue_tail] <= prefix_read_data[20:13];
      queue_end[queue_tail]    <= prefix_read_data[12:0];
    end
  end

  // ==========================================================================
  // Index walk
  // ==========================================================================

  // One step a cycle: load the next entry, or emit one index. The emission
  // is registered before it is paired, so the record FIFO is judged with one
  // pair in flight.
  logic        walking;
  logic [12:0] index;
  logic [11:0] row;
  logic [12:0] remaining;
  logic        last_row;
  logic        loaded;
  logic        ended;
  logic [7:0]  current_column;
  logic        room;
  logic        active;
  logic        emit;
  logic [12:0] entry_rows;

  assign active     = walking && !index[12] && room;
  assign queue_pop  = active && !ended && !loaded && (queue_count != 3'd0);
  assign emit       = active && (ended || loaded);
  assign entry_rows = queue_end[queue_head] - index;

  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      walking   <= walk_start;
      index     <= '0;
      loaded    <= 1'b0;
      ended     <= 1'b0;
      slice_end <= 13'd4096;
    end else begin
      if (queue_pop) begin
        if (queue_inside[queue_head]) begin
          loaded <= 1'b1;
        end else begin
          ended     <= 1'b1;
          slice_end <= index;
        end
      end
      if (emit) begin
        index <= index + 13'd1;
        if (!ended && last_row) begin
          loaded <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_column <= queue_column[queue_head];
      row            <= '0;
      remaining      <= entry_rows;
      last_row       <= entry_rows == 13'd1;
    end else if (emit && !ended) begin
      row            <= row + 12'd1;
      remaining      <= remaining - 13'd1;
      last_row       <= remaining == 13'd2;
    end
  end

  // registered emission
  logic       emitted;
  logic       emitted_odd;
  logic       emitted_inside;
  logic       emitted_opens;
  logic [7:0] emitted_column;
  logic [5:0] emitted_row_high;
  logic [5:0] emitted_row_low;

  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      emitted <= 1'b0;
    end else begin
      emitted <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      emitted_odd      <= index[0];
      emitted_inside   <= !ended;
      emitted_opens    <= !ended && (row[5:0] == 6'd0);
      emitted_column   <= current_column;
      emitted_row_high <= row[11:6];
      emitted_row_low  <= row[5:0];
    end
  end

  // ==========================================================================
  // Pair records
  // ==========================================================================

  logic       half_in_range;
  logic       half_opens;
  logic [7:0] half_column;
  logic [5:0] half_row_high;
  logic [5:0] half_row_low;
  logic       pair_push;

  logic [PAIR_DEPTH-1:0][1:0]      record_in_range;
  logic [PAIR_DEPTH-1:0][1:0]      record_opens;
  logic [PAIR_DEPTH-1:0][1:0][7:0] record_column;
  logic [PAIR_DEPTH-1:0][1:0][5:0] record_row_high;
  logic [PAIR_DEPTH-1:0][1:0][5:0] record_row_low;
  logic [1:0]                      record_head;
  logic [1:0]                      record_tail;
  logic [2:0]                      record_count;

  assign pair_push = emitted && emitted_odd;

  // The walk steps while at most one record waits, judged a cycle ahead so
  // that the step decision starts from a register. Two pairs can then be in
  // flight, and the engine takes one pair in ten cycles or more.
  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      room <= 1'b1;
    end else begin
      room <= record_count + {2'b0, pair_push} - {2'b0, pair_pop} <= 3'd1;
    end
  end

  // even index waits for its partner
  always_ff @(posedge clk) begin
    if (emitted && !emitted_odd) begin
      half_in_range <= emitted_inside;
      half_opens    <= emitted_opens;
      half_column   <= emitted_column;
      half_row_high <= emitted_row_high;
      half_row_low  <= emitted_row_low;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_push) begin
      record_in_range[record_tail] <= {emitted_inside, half_in_range};
      record_opens[record_tail]    <= {emitted_opens, half_opens};
      record_column[record_tail]   <= {emitted_column, half_column};
      record_row_high[record_tail] <= {emitted_row_high, half_row_high};
      record_row_low[record_tail]  <= {emitted_row_low, half_row_low};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
    end else begin
      if (pair_push) begin
        record_tail <= record_tail + 2'd1;
      end
      if (pair_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count + {2'b0, pair_push} - {2'b0, pair_pop};
    end
  end

  assign pair_in_range = record_in_range[record_head];
  assign pair_opens    = record_opens[record_head];
  assign pair_column   = record_column[record_head];
  assign pair_row_high = record_row_high[record_head];
  assign pair_row_low  = record_row_low[record_head];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pair_pop && (record_count == 3'd0)))
        else $error("pair record popped while none is ready");
      assert (!(prefix_write && fetch_read))
        else $error("prefix load during a walk");
    end
  end

endmodule
