// Phase unwrapper

module unwrapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [10:0] cfg_cut_cap,
  input  logic        stall,
  input  logic        map_wr_en,
  input  logic [8:0]  map_wr_addr,
  input  logic [15:0] map_wr_data,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        done,
  output logic        busy,
  output logic [9:0]  residues,
  output logic [10:0] cut_cells,
  output logic        capped,
  output logic [9:0]  regions,
  output logic [12:0] cycles
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    SCAN,
    CUT_FETCH,
    CUT_WAIT,
    CUT_ODD,
    CUT_WRITE,
    CHECK,
    DECIDE,
    POP,
    READ_DOWN,
    READ_LEFT,
    READ_UP
  } state_t;

  // wrapped difference plus 2048, in 0 to 4095
  function automatic logic [11:0] biased_difference(input logic [11:0] from, input logic [11:0] to);
    biased_difference = (to - from) ^ 12'h800;
  endfunction

  // a >= b, written as a balanced tree
  function automatic logic at_least(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = 16'd0;
    equal = 16'hFFFF;
    for (int i = 0; i < 11; i++) begin
      greater[i] = a[i] & ~b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i < 16; i = i + 2 * step) begin
        greater[i] = greater[i + step] | (equal[i + step] & greater[i]);
        equal[i] = equal[i + step] & equal[i];
      end
    end
    at_least = greater[0] | equal[0];
  endfunction

  // k of a cell reached from a parent with phase parent_w and k
  function automatic logic [6:0] child_k(input logic [6:0] k, input logic [11:0] parent_w, input logic [11:0] w);
    child_k = k;
    if (w[11] != parent_w[11]) begin
      if (at_least(w[10:0], parent_w[10:0])) begin
        if (!parent_w[11])
          child_k = k - 7'd1;
      end else if (parent_w[11]) begin
        child_k = k + 7'd1;
      end
    end
  endfunction

  state_t       state;
  logic         gclk;
  logic         clock_enable;
  logic         done_q;
  logic         done_next;
  logic         word_valid_q;
  logic [31:0]  word_q;

  logic         map_a_en;
  logic [8:0]   map_a_addr;
  logic [15:0]  map_a_q;
  logic         map_b_en;
  logic         map_b_write;
  logic [8:0]   map_b_addr;
  logic [15:0]  map_b_wdata;
  logic [15:0]  map_b_mask;
  logic [15:0]  map_b_q;

  logic         queue_a_en;
  logic [8:0]   queue_a_addr;
  logic [15:0]  queue_a_q;
  logic         queue_b_en;
  logic         queue_b_write;
  logic [8:0]   queue_b_addr;
  logic [15:0]  queue_b_wdata;
  logic [15:0]  queue_b_q;

  logic [9:0]   scan_count;
  logic [8:0]   scan_cell;
  logic         scan_last;
  logic [12:0]  scan_word;
  logic [12:0]  line [16];
  logic         first_half;
  logic [12:0]  first_sum;
  logic         part_valid;
  logic         part_masked;
  logic [12:0]  part_sum;
  logic [8:0]   part_cell;
  logic [13:0]  loop_sum;
  logic         residue_found;
  logic [9:0]   residue_total;
  logic [8:0]   last_residue;

  logic [7:0]   pair_count;
  logic         odd_done;
  logic         pairs_left;
  logic         odd_left;
  logic [10:0]  cap_limit;
  logic         cap_now;
  logic         cap_next;
  logic [8:0]   cut_cell;
  logic [8:0]   cut_end;
  logic [8:0]   cut_step;
  logic [8:0]   edge_cell;
  logic [4:0]   to_left;
  logic [4:0]   to_right;
  logic [4:0]   to_top;
  logic [4:0]   to_bottom;

  logic [8:0]   sweep_cell;
  logic [8:0]   sweep_next;
  logic [8:0]   sweep_cell_next;
  logic         late_cut;
  logic         sweep_cut;
  logic         seed;
  logic         to_last_check;
  logic         done_open;
  logic         done_early;
  logic         done_on_flag;
  logic         map_flagged;
  logic [511:0] visited;
  logic [8:0]   lookup_cell;
  logic         visited_hit;
  logic         visited_last;
  logic         pend_valid;
  logic [8:0]   pend_cell;

  logic         head_valid;
  logic         head_seed;
  logic         head_residue;
  logic [8:0]   head_cell;
  logic [6:0]   head_k;
  logic         head_fresh;
  logic [11:0]  head_parent_w;
  logic [6:0]   head_k_resolved;
  logic [11:0]  head_w;
  logic [8:0]   queue_head;
  logic [8:0]   queue_tail;
  logic [8:0]   tail_now;
  logic         tail_grow;
  logic         queue_empty;
  logic         empty_after;
  logic         pop;
  logic         fetch;
  logic         bypass;
  logic         fetch_arrive;
  logic         fetch_word;
  logic         fetch_store;

  logic         reading;
  logic [8:0]   read_cell;
  logic [8:0]   neighbor_cell;
  logic         neighbor_inside;
  logic         exam_valid;
  logic         exam_inside;
  logic [8:0]   exam_cell;
  logic [11:0]  exam_w;
  logic [6:0]   exam_k;
  logic         exam_open;
  logic         accept;
  logic [8:0]   late_cell;
  logic [11:0]  late_w;
  logic [11:0]  late_parent_w;
  logic [6:0]   late_k;
  logic [15:0]  late_entry;
  logic         forward;
  logic         forward_arrive;
  logic [15:0]  forward_entry;
  logic         fetch_direct;
  logic [8:0]   head_cell_held;
  logic [6:0]   head_k_held;

  // gate the unit while idle or stalled
  assign clock_enable = ~stall & (busy | start | map_wr_en);

  clock_gate gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  // Pulse outputs are held by the frozen clock during a stall, so they
  // are masked to keep one push per word and one done per patch.
  assign word_valid = word_valid_q & ~stall;
  assign word_data = word_q;
  assign done = done_q & ~stall;

  // phase map and fill queue
  sram_2p_512x16 phase_map (
    .a_clk(gclk),
    .a_en(map_a_en),
    .a_write(1'b0),
    .a_read(map_a_en),
    .a_addr(map_a_addr),
    .a_wdata(16'd0),
    .a_mask(16'd0),
    .a_rdata(map_a_q),
    .b_clk(gclk),
    .b_en(map_b_en),
    .b_write(map_b_write),
    .b_read(map_b_en & ~map_b_write),
    .b_addr(map_b_addr),
    .b_wdata(map_b_wdata),
    .b_mask(map_b_mask),
    .b_rdata(map_b_q)
  );

  sram_2p_512x16 fill_queue (
    .a_clk(gclk),
    .a_en(queue_a_en),
    .a_write(1'b0),
    .a_read(queue_a_en),
    .a_addr(queue_a_addr),
    .a_wdata(16'd0),
    .a_mask(16'd0),
    .a_rdata(queue_a_q),
    .b_clk(gclk),
    .b_en(queue_b_en),
    .b_write(queue_b_write),
    .b_read(queue_b_en & ~queue_b_write),
    .b_addr(queue_b_addr),
    .b_wdata(queue_b_wdata),
    .b_mask(16'hFFFF),
    .b_rdata(queue_b_q)
  );

  // residue scan
  // Cell i is in scan_word in scan cycle i + 2, with cells i - 1 to i - 16
  // in the line buffer. The first half of the loop sum is formed when
  // the lower left cell arrives, the rest one cycle later.
  assign scan_cell = scan_count[8:0] - 9'd2;
  assign scan_last = scan_count == 10'd513;
  assign first_half = state == SCAN && scan_count >= 10'd18 && scan_count <= 10'd512 && scan_cell[3:0] != 4'd15;
  assign first_sum = {1'b0, biased_difference(line[15][12:1], line[14][12:1])} + {1'b0, biased_difference(scan_word[12:1], line[15][12:1])};
  assign loop_sum = {1'b0, part_sum} + {2'b0, biased_difference(line[15][12:1], scan_word[12:1])} + {2'b0, biased_difference(scan_word[12:1], line[0][12:1])};
  assign residue_found = state == SCAN && part_valid && !part_masked && !scan_word[0] && loop_sum != 14'd8192;
  assign residue_total = residues + {9'd0, residue_found};

  // branch cuts
  assign cap_limit = cfg_cut_cap[10] ? 11'd1024 : cfg_cut_cap;
  assign cap_now = cut_cells >= cap_limit;
  assign cap_next = cut_cells + 11'd1 >= cap_limit;
  assign pairs_left = {1'b0, pair_count} < residues[9:1];
  assign odd_left = residues[0] && !odd_done;

  // step along the row first, then along the column
  always_comb begin
    cut_step = cut_cell;
    if (cut_cell[3:0] != cut_end[3:0]) begin
      if (cut_end[3:0] > cut_cell[3:0])
        cut_step[3:0] = cut_cell[3:0] + 4'd1;
      else
        cut_step[3:0] = cut_cell[3:0] - 4'd1;
    end else if (cut_end[8:4] > cut_cell[8:4]) begin
      cut_step[8:4] = cut_cell[8:4] + 5'd1;
    end else begin
      cut_step[8:4] = cut_cell[8:4] - 5'd1;
    end
  end

  // pick the nearest edge for the odd residue
  assign to_left = {1'b0, last_residue[3:0]};
  assign to_right = 5'd15 - to_left;
  assign to_top = last_residue[8:4];
  assign to_bottom = 5'd31 - to_top;

  always_comb begin
    if (to_left <= to_right && to_left <= to_top && to_left <= to_bottom)
      edge_cell = {last_residue[8:4], 4'd0};
    else if (to_right <= to_top && to_right <= to_bottom)
      edge_cell = {last_residue[8:4], 4'd15};
    else if (to_top <= to_bottom)
      edge_cell = {5'd0, last_residue[3:0]};
    else
      edge_cell = {5'd31, last_residue[3:0]};
  end

  // neighbor read address
  always_comb begin
    reading = 1'b1;
    neighbor_cell = read_cell + 9'd16;
    neighbor_inside = read_cell[8:4] != 5'd31;
    case (state)
      POP: begin
        reading = head_valid;
        neighbor_cell = head_cell + 9'd1;
        neighbor_inside = head_cell[3:0] != 4'd15;
      end
      READ_DOWN: begin
      end
      READ_LEFT: begin
        neighbor_cell = read_cell - 9'd1;
        neighbor_inside = read_cell[3:0] != 4'd0;
      end
      READ_UP: begin
        neighbor_cell = read_cell - 9'd16;
        neighbor_inside = read_cell[8:4] != 5'd0;
      end
      default: begin
        reading = 1'b0;
      end
    endcase
  end

  // sweep position
  assign sweep_next = sweep_cell + 9'd1;

  always_comb begin
    sweep_cell_next = sweep_cell;
    if (state == IDLE)
      sweep_cell_next = 9'd0;
    else if ((state == CHECK && visited_hit) || state == DECIDE)
      sweep_cell_next = sweep_next;
  end

  // visited lookup
  // The lookup address is registered, with the examined neighbor ahead
  // of the sweep cell, so the array mux starts from flops. A visit is
  // held one cycle in pend_cell before it reaches the array, so every
  // lookup also compares against it.
  assign visited_hit = visited[lookup_cell] | (pend_valid & (pend_cell == lookup_cell));
  assign visited_last = visited[511] | (pend_valid & (pend_cell == 9'd511));
  assign exam_open = exam_valid & exam_inside & ~visited_hit;

  // Port A reads cell 0 through the cut phase for the first sweep slot.
  // A read that meets the cut write of cell 0 is skipped, the macro holds
  // the word of the cycle before, and the flag of that write is added.
  assign sweep_cut = map_a_q[1] | late_cut;
  assign seed = ~word_q[22] & ~word_q[20];

  // neighbor examination
  // The map word arrives late in the cycle, so only the flag gate sits
  // between it and the flops it sets. The neighbor is registered and its
  // queue entry, with the k compare, is written one cycle later.
  assign accept = exam_open & ~map_a_q[3] & ~map_a_q[1];
  assign late_entry = {child_k(late_k, late_parent_w, late_w), late_cell};

  // A head taken straight from the examination keeps its parent's k and
  // phase, and its own k is formed from registers when it is popped.
  assign head_k_resolved = head_fresh ? child_k(head_k, head_parent_w, head_w) : head_k;

  // queue head
  // The head register holds the next cell to process. A cell queued while
  // nothing else waits goes straight into it, so it can be processed
  // four cycles after its parent.
  assign pop = state == POP && head_valid;

  // A queued cell moves the tail one cycle later through tail_grow, so
  // the late accept drives a single flop.
  assign tail_now = queue_tail + {8'd0, tail_grow};
  assign queue_empty = queue_head == tail_now;
  assign empty_after = (~head_valid | pop) & queue_empty & ~fetch_arrive;
  assign bypass = exam_valid & empty_after;
  assign fetch = (~head_valid | pop) & ~queue_empty & ~fetch_arrive;

  // A fetch of the entry that is written in the same cycle would meet
  // the write on one address, so the entry is taken from a register.
  assign forward = fetch & tail_grow & (queue_head == queue_tail);

  // The queue word only drives the last mux of the head cell and k, and
  // every other source is a register.
  assign fetch_direct = fetch_arrive & ~forward_arrive & (state != DECIDE);

  always_comb begin
    head_cell_held = head_cell;
    head_k_held = head_k;
    if (state == DECIDE) begin
      head_cell_held = sweep_cell;
      head_k_held = 7'd0;
    end else if (fetch_arrive) begin
      head_cell_held = forward_entry[8:0];
      head_k_held = forward_entry[15:9];
    end else if (bypass) begin
      head_cell_held = exam_cell;
      head_k_held = exam_k;
    end
  end

  // last sweep slot, one cycle ahead
  // sweep_cell moves on at every decision, so during a fill it holds the
  // cell after the seed and reads 0 only in the fill of seed 511.
  // The map flags enter done_next through one gate, and the other
  // terms are formed from registers.
  assign to_last_check = (sweep_cell == 9'd510 && state == CHECK && visited_hit)
                         || (sweep_cell == 9'd510 && state == DECIDE && !seed);
  assign done_open = busy && !done_q && sweep_cell == 9'd511 && state == POP && !head_valid && visited_last;
  assign done_early = busy && !done_q
                      && ((to_last_check && visited_last)
                          || (done_open && !exam_open)
                          || (state == READ_UP && sweep_cell == 9'd0));
  assign done_on_flag = done_open
                        || (busy && !done_q && state == CHECK && sweep_cell == 9'd511 && !visited_hit);
  assign map_flagged = map_a_q[3] | map_a_q[1];
  assign done_next = done_early | (done_on_flag & map_flagged);

  // map port A reads
  always_comb begin
    map_a_en = busy && !(state == CUT_WRITE && cut_cell == 9'd0);
    map_a_addr = 9'd0;
    if (state == SCAN) begin
      if (!scan_count[9])
        map_a_addr = scan_count[8:0];
    end else if (reading) begin
      map_a_addr = neighbor_cell;
    end else if (state == CHECK || state == DECIDE) begin
      map_a_addr = sweep_next;
    end else if (state == POP) begin
      map_a_addr = sweep_cell;
    end
  end

  // map port B writes and head word reads
  always_comb begin
    map_b_en = fetch_word;
    map_b_write = 1'b0;
    map_b_addr = head_cell;
    map_b_wdata = 16'h0006;
    map_b_mask = 16'h0000;
    case (state)
      IDLE: begin
        map_b_en = map_wr_en;
        map_b_write = map_wr_en;
        map_b_addr = map_wr_addr;
        map_b_wdata = map_wr_data;
        map_b_mask = 16'hFFFF;
      end
      SCAN: begin
        map_b_en = residue_found;
        map_b_write = residue_found;
        map_b_addr = part_cell;
        map_b_mask = 16'h0004;
      end
      CUT_WRITE: begin
        map_b_en = 1'b1;
        map_b_write = 1'b1;
        map_b_addr = cut_cell;
        map_b_mask = 16'h0002;
      end
      default: begin
      end
    endcase
  end

  // queue ports
  always_comb begin
    queue_a_en = fetch;
    queue_a_addr = queue_head;
    queue_b_en = 1'b0;
    queue_b_write = 1'b0;
    queue_b_addr = queue_tail;
    queue_b_wdata = late_entry;
    if (state == CUT_FETCH) begin
      queue_a_en = 1'b1;
      queue_a_addr = {pair_count, 1'b0};
      queue_b_en = 1'b1;
      queue_b_addr = {pair_count, 1'b1};
    end else if (state == SCAN) begin
      queue_b_en = residue_found;
      queue_b_write = residue_found;
      queue_b_addr = residues[8:0];
      queue_b_wdata = {7'd0, part_cell};
    end else if (tail_grow) begin
      queue_b_en = 1'b1;
      queue_b_write = 1'b1;
    end
  end

  // control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done_q <= 1'b0;
      word_valid_q <= 1'b0;
      cycles <= 13'd0;
      scan_count <= 10'd0;
      part_valid <= 1'b0;
      residues <= 10'd0;
      pair_count <= 8'd0;
      odd_done <= 1'b0;
      cut_cells <= 11'd0;
      capped <= 1'b0;
      regions <= 10'd0;
      sweep_cell <= 9'd0;
      lookup_cell <= 9'd0;
      pend_valid <= 1'b0;
      head_valid <= 1'b0;
      queue_head <= 9'd0;
      queue_tail <= 9'd0;
      tail_grow <= 1'b0;
      fetch_arrive <= 1'b0;
      forward_arrive <= 1'b0;
      fetch_word <= 1'b0;
      fetch_store <= 1'b0;
      exam_valid <= 1'b0;
      late_cut <= 1'b0;
    end else begin
      done_q <= done_next;
      word_valid_q <= (state == CHECK && !visited_hit) || (pop && !head_seed);
      part_valid <= first_half;
      pend_valid <= (exam_valid & accept) | (state == DECIDE);
      exam_valid <= reading;
      sweep_cell <= sweep_cell_next;
      lookup_cell <= reading ? neighbor_cell : sweep_cell_next;
      fetch_arrive <= fetch;
      forward_arrive <= forward;
      fetch_word <= fetch_arrive;
      fetch_store <= fetch_word;
      late_cut <= state == CUT_WRITE && cut_cell == 9'd0;

      if (busy && !done_q)
        cycles <= cycles + 13'd1;
      if (residue_found)
        residues <= residues + 10'd1;
      if (fetch)
        queue_head <= queue_head + 9'd1;
      tail_grow <= exam_valid & accept & ~empty_after;
      queue_tail <= tail_now;

      // head occupancy
      if (state == DECIDE && seed)
        head_valid <= 1'b1;
      else if (fetch_arrive)
        head_valid <= 1'b1;
      else if (bypass)
        head_valid <= accept;
      else if (pop)
        head_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            busy <= 1'b1;
            cycles <= 13'd1;
            residues <= 10'd0;
            pair_count <= 8'd0;
            odd_done <= 1'b0;
            cut_cells <= 11'd0;
            capped <= 1'b0;
            regions <= 10'd0;
            head_valid <= 1'b0;
            queue_head <= 9'd0;
            queue_tail <= 9'd0;
            tail_grow <= 1'b0;
          end
        end
        CLEAR: begin
          state <= SCAN;
          scan_count <= 10'd1;
        end
        SCAN: begin
          scan_count <= scan_count + 10'd1;
          if (scan_last) begin
            if (residue_total >= 10'd2)
              state <= CUT_FETCH;
            else if (residue_total == 10'd1)
              state <= CUT_ODD;
            else
              state <= CHECK;
          end
        end
        CUT_FETCH: begin
          state <= CUT_WAIT;
        end
        CUT_WAIT: begin
          pair_count <= pair_count + 8'd1;
          if (cap_now) begin
            capped <= 1'b1;
            state <= CHECK;
          end else begin
            state <= CUT_WRITE;
          end
        end
        CUT_ODD: begin
          odd_done <= 1'b1;
          if (cap_now) begin
            capped <= 1'b1;
            state <= CHECK;
          end else begin
            state <= CUT_WRITE;
          end
        end
        CUT_WRITE: begin
          cut_cells <= cut_cells + 11'd1;
          if (cut_cell != cut_end) begin
            if (cap_next) begin
              capped <= 1'b1;
              state <= CHECK;
            end
          end else if (pairs_left) begin
            state <= CUT_FETCH;
          end else if (odd_left) begin
            state <= CUT_ODD;
          end else begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!visited_hit)
            state <= DECIDE;
        end
        DECIDE: begin
          if (seed) begin
            regions <= regions + 10'd1;
            state <= POP;
          end else begin
            state <= CHECK;
          end
        end
        POP: begin
          if (head_valid)
            state <= READ_DOWN;
          else if (!accept)
            state <= CHECK;
        end
        READ_DOWN: begin
          state <= READ_LEFT;
        end
        READ_LEFT: begin
          state <= READ_UP;
        end
        READ_UP: begin
          state <= POP;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (done_q) begin
        state <= IDLE;
        busy <= 1'b0;
      end
    end
  end

  // datapath
  always_ff @(posedge gclk) begin
    scan_word <= {map_a_q[15:4], map_a_q[3]};
    if (state == SCAN) begin
      line[0] <= scan_word;
      for (int j = 1; j < 16; j++)
        line[j] <= line[j - 1];
    end
    part_sum <= first_sum;
    part_masked <= line[15][0] | line[14][0] | scan_word[0];
    part_cell <= scan_cell - 9'd16;
    if (residue_found)
      last_residue <= part_cell;

    // load the cut path ends
    case (state)
      CUT_WAIT: begin
        cut_cell <= queue_a_q[8:0];
        cut_end <= queue_b_q[8:0];
      end
      CUT_ODD: begin
        cut_cell <= last_residue;
        cut_end <= edge_cell;
      end
      CUT_WRITE: begin
        cut_cell <= cut_step;
      end
      default: begin
      end
    endcase

    // form the phase word
    if (state == CHECK && !visited_hit)
      word_q <= {sweep_cell, map_a_q[3], map_a_q[2], sweep_cut, 8'd0, map_a_q[15:4]};
    else if (pop)
      word_q <= {head_cell, 1'b0, head_residue, 1'b0, head_k_resolved[6], head_k_resolved, head_w};

    // load the head from the sweep, the queue or the examined neighbor
    head_cell <= fetch_direct ? queue_a_q[8:0] : head_cell_held;
    head_k <= fetch_direct ? queue_a_q[15:9] : head_k_held;
    if (state == DECIDE) begin
      head_fresh <= 1'b0;
      head_w <= word_q[11:0];
      head_residue <= word_q[21];
      head_seed <= 1'b1;
    end else if (fetch_arrive) begin
      head_fresh <= 1'b0;
      head_seed <= 1'b0;
    end else if (bypass) begin
      head_fresh <= 1'b1;
      head_parent_w <= exam_w;
      head_w <= map_a_q[15:4];
      head_residue <= map_a_q[2];
      head_seed <= 1'b0;
    end
    if (fetch_store) begin
      head_w <= map_b_q[15:4];
      head_residue <= map_b_q[2];
    end

    // pass the processed cell to the examination stage
    if (pop) begin
      read_cell <= head_cell;
      exam_w <= head_w;
      exam_k <= head_k_resolved;
    end
    exam_cell <= neighbor_cell;

    // hold the neighbor for the late queue write
    late_cell <= exam_cell;
    late_w <= map_a_q[15:4];
    late_parent_w <= exam_w;
    late_k <= exam_k;
    forward_entry <= late_entry;
    exam_inside <= neighbor_inside;
    pend_cell <= lookup_cell;
  end

  // visited flags
  always_ff @(posedge gclk) begin
    if (state == CLEAR)
      visited <= '0;
    else if (pend_valid)
      visited[pend_cell] <= 1'b1;
  end

endmodule
