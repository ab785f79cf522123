// Connected-component labeler

module region_labeler
  import tsd_pkg::*;
#(
  parameter int CHANNEL_INDEX = 0,
  parameter int CLASS_INDEX   = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable,

  input  logic             in_valid,
  // restart markers are for the histogram only
  /* verilator lint_off UNUSEDSIGNAL */
  input  pair_tag_t        in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       in_foreground,
  input  pixel_color_t [1:0] in_color,

  input  logic             frame_label,
  input  logic             frame_bank,

  output logic             row_done,
  output logic             frame_done,
  output logic [9:0]       frame_regions,
  output logic             frame_overflow,
  output logic [15:0]      frame_dropped_runs,

  input  logic             drain_bank,
  input  logic             drain_read,
  input  logic [8:0]       drain_label,
  output logic             drain_valid,
  output logic             drain_live,
  output region_record_t   drain_record,

  output logic             idle
);

  localparam int ROW_PAIRS = 1 << PAIR_BITS;

  typedef logic [LABEL_BITS-1:0] label_t;
  typedef logic [LABEL_BITS:0]   label_count_t;
  typedef logic [RUN_BITS-1:0]   run_t;

  typedef struct packed {
    logic [Y_BITS-1:0] y;
    logic [X_BITS-1:0] x;
  } position_t;

  // equivalence word with a parent and the parent's first pixel
  typedef struct packed {
    position_t start;
    label_t    label;
  } link_t;

  typedef struct packed {
    logic      valid;
    label_t    loser;
    label_t    winner;
    position_t start;
  } merge_t;

  typedef struct packed {
    logic                 valid;
    logic                 lead;
    logic                 last;
    logic [1:0]           pixels;
    logic                 run_start;
    logic                 run_end;
    logic                 old_touch;
    logic                 upper_new;
    logic                 new_touch;
    logic [PAIR_BITS-1:0] x;
    run_t                 run;
  } step_t;

  typedef struct packed {
    label_t winner;
    label_t loser;
  } loser_entry_t;

  typedef struct packed {
    run_t       run;
    logic [1:0] pixels;
  } row_entry_t;

  typedef struct packed {
    logic   valid;
    label_t label;
  } run_entry_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic label_t follow_label(label_t value, merge_t merge);
    return (merge.valid && value == merge.loser) ? merge.winner : value;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic link_t follow(link_t value, merge_t merge);
    link_t winner;
    winner.start = merge.start;
    winner.label = merge.winner;
    return (merge.valid && value.label == merge.loser) ? winner : value;
  endfunction

  // frame control

  logic                abort;
  logic                accept;
  logic                labeling;
  logic                bank;
  logic [Y_BITS-1:0]   row;
  logic [2*Y_BITS-1:0] row_square;
  logic                row_last;
  logic                row_waiting;
  logic                row_end;
  logic                pass_done;

  assign abort  = !in_valid && in_tag.abort;
  assign accept = in_valid && (in_tag.sof ? frame_label : labeling);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeling   <= 1'b0;
      bank       <= 1'b0;
      row        <= '0;
      row_square <= '0;
      row_last   <= 1'b0;
    end else if (clock_enable) begin
      if (abort) begin
        labeling <= 1'b0;
      end else if (in_valid && in_tag.sof) begin
        labeling   <= frame_label;
        bank       <= frame_bank;
        row        <= '0;
        row_square <= '0;
        row_last   <= in_tag.eof;
      end else begin
        if (accept && in_tag.eol)
          row_last <= in_tag.eof;
        if (row_end) begin
          row        <= row + 1'b1;
          row_square <= row_square + (2*Y_BITS)'({row, 1'b1});
          if (row_last)
            labeling <= 1'b0;
        end
      end
    end
  end

  // give one row_done per eol, also after an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_waiting <= 1'b0;
      pass_done   <= 1'b0;
      row_done    <= 1'b0;
    end else if (clock_enable) begin
      pass_done <= in_valid && in_tag.eol && !accept;
      row_done  <= pass_done || row_end || (abort && row_waiting);
      if (accept && in_tag.eol)
        row_waiting <= 1'b1;
      else if (row_end || abort)
        row_waiting <= 1'b0;
    end
  end

  // form a step once the next pixel of the row is known

  logic                 pending;
  logic [1:0]           pending_pixels;
  pair_color_t          pending_color;
  pair_color_t          in_pair_color;
  logic [PAIR_BITS-1:0] pending_x;
  logic                 flush;
  logic                 previous_odd;
  logic                 lead;
  logic                 form;
  step_t                formed;

  // A lead-in step in the arrival cycle of pair 0 enters upper pixel 0 into the window.
  assign lead = accept && !pending;
  assign form = flush || (accept && pending) || lead;

  always_comb begin
    logic prior;
    logic next;

    prior  = (pending_x != '0) && previous_odd;
    next   = !flush && in_foreground[0];
    formed = '0;
    if (lead) begin
      formed.valid = 1'b1;
      formed.lead  = 1'b1;
    end else begin
      formed.valid     = form;
      formed.last      = flush;
      formed.pixels    = pending_pixels;
      formed.x         = pending_x;
      formed.run_start = (pending_pixels[0] && !prior) || (!pending_pixels[0] && pending_pixels[1]);
      formed.run_end   = (pending_pixels[1] && !next) || (pending_pixels[0] && !pending_pixels[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      flush   <= 1'b0;
    end else if (clock_enable) begin
      if (abort) begin
        pending <= 1'b0;
        flush   <= 1'b0;
      end else begin
        if (accept)
          pending <= 1'b1;
        else if (flush)
          pending <= 1'b0;
        flush <= accept && in_tag.eol;
      end
    end
  end

  // Sum the pair's colors under its mask bits. Both pixels of a pair always belong to
  // one run, so the record needs only the pair's sums.
  always_comb begin
    in_pair_color.sum_s  = (in_foreground[0] ? 9'(in_color[0].saturation) : 9'd0)
                         + (in_foreground[1] ? 9'(in_color[1].saturation) : 9'd0);
    in_pair_color.sum_dh = (in_foreground[0] ? 9'(in_color[0].hue_offset) : 9'sd0)
                         + (in_foreground[1] ? 9'(in_color[1].hue_offset) : 9'sd0);
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (accept) begin
        pending_pixels <= in_foreground;
        pending_color  <= in_pair_color;
        pending_x      <= in_tag.x;
      end
      if (form && !lead)
        previous_odd <= pending_pixels[1];
    end
  end

  // row buffer with the previous row's pixels and run indices

  step_t      s1;
  row_entry_t row_read;
  row_entry_t row_write;
  logic       row_return;
  logic       upper_before_odd;
  row_entry_t upper_here;
  row_entry_t upper_read;
  row_entry_t upper_ahead;

  sram_1r1w #(.WIDTH($bits(row_entry_t)), .DEPTH(ROW_PAIRS)) u_row_buffer (
    .clk    (clk),
    .wr_en  (clock_enable && s1.valid && !s1.lead),
    .wr_addr(s1.x),
    .wr_data(row_write),
    .rd_en  (clock_enable && accept),
    .rd_addr(in_tag.x),
    .rd_data(row_read)
  );

  assign upper_read  = (row == '0) ? '0 : row_read;
  assign upper_ahead = s1.last ? '0 : upper_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_return <= 1'b0;
    else if (clock_enable)
      row_return <= accept;
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (accept && in_tag.x == '0) begin
        upper_before_odd <= 1'b0;
        upper_here       <= '0;
      end else if (row_return) begin
        upper_before_odd <= upper_here.pixels[1];
        upper_here       <= upper_read;
      end
    end
  end

  // find the upper run entering the window and number the runs

  step_t s1_next;
  run_t  run_count;
  run_t  run_current;
  run_t  run_index;
  run_t  run_number;
  run_t  upper_index;

  always_comb begin
    logic before_odd;
    logic here_even;
    logic here_odd;
    logic ahead_even;
    logic new_at_odd;
    logic new_ahead;
    logic even;
    logic odd;

    before_odd = upper_before_odd;
    here_even  = upper_here.pixels[0];
    here_odd   = upper_here.pixels[1];
    ahead_even = upper_ahead.pixels[0];
    even       = s1.pixels[0];
    odd        = s1.pixels[1];

    // at most one upper run starts at 2x + 1 or 2x + 2
    new_at_odd  = !here_even && here_odd;
    new_ahead   = !here_odd && ahead_even;
    upper_index = new_at_odd ? upper_here.run : upper_ahead.run;

    s1_next           = s1;
    s1_next.upper_new = new_at_odd || new_ahead;
    s1_next.new_touch = new_at_odd ? (even || odd) : odd;
    s1_next.old_touch = even ? (before_odd || here_even) : here_even;

    run_number  = run_count;
    run_index   = s1.run_start ? run_number : run_current;
    s1_next.run = run_index;
  end

  assign row_write.run    = run_index;
  assign row_write.pixels = s1.pixels;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (s1.valid && s1.run_start) begin
        run_current <= run_number;
        run_count   <= run_number + 1'b1;
      end else if (s1.valid && s1.lead) begin
        run_count <= '0;
      end
    end
  end

  // translate the upper run entering the window

  merge_t     merge;
  merge_t     merge_old;
  link_t      merge_link;
  logic       link_write_en;
  label_t     link_write_label;
  link_t      link_write_data;
  link_t      link_a_read;
  link_t      link_b_read;
  logic       link_a_read_en;
  label_t     link_a_read_label;
  run_entry_t run_read;

  step_t      s2, s3, s4, s5, s6, s7;
  pair_color_t s1_color, s2_color, s3_color, s4_color, s5_color, s6_color, s7_color;
  logic       s3_named, s4_named, s5_named, s6_named, s7_named;
  logic       s3_hit, s5_hit, s7_hit;
  label_t     s3_bypass;
  link_t      s5_bypass;
  label_t     s4_parent;
  link_t      s6_root, s7_root;

  assign merge_link.start = merge.start;
  assign merge_link.label = merge.winner;

  // read the upper run's label and its parent
  logic a_hit;
  logic b_hit;
  logic s2_lookup;
  logic s4_lookup;

  assign s2_lookup = s2.valid && s2.upper_new && run_read.valid;
  assign a_hit     = link_write_en && link_write_label == run_read.label;

  // apply the merges still being written
  label_t s3_parent;

  assign s3_parent = follow_label(follow_label(s3_hit ? s3_bypass : link_a_read.label,
                                               merge_old), merge);

  // read the parent's parent
  assign s4_lookup = s4.valid && s4.upper_new && s4_named;
  assign b_hit     = link_write_en && link_write_label == s4_parent;

  // apply the merges still being written
  link_t s5_root;

  assign s5_root = follow(follow(s5_hit ? s5_bypass : link_b_read, merge_old), merge);

  // fetch the root's record
  logic                  write_back_en;
  label_t                write_back_label;
  logic                  region_read_en;
  logic                  region_hit;
  region_record_t        region_read;

  assign region_hit     = write_back_en && write_back_label == s6_root.label;
  assign region_read_en = s6.valid && s6.upper_new && s6_named && !region_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
      s7 <= '0;
    end else if (clock_enable) begin
      if (abort) begin
        s1 <= '0;
        s2 <= '0;
        s3 <= '0;
        s4 <= '0;
        s5 <= '0;
        s6 <= '0;
        s7 <= '0;
      end else begin
        s1 <= formed;
        s2 <= s1_next;
        s3 <= s2;
        s4 <= s3;
        s5 <= s4;
        s6 <= s5;
        s7 <= s6;
      end
    end
  end

  // Move the colors along with the steps. They are data only, so they take no reset or abort.
  always_ff @(posedge clk) begin
    if (clock_enable) begin
      s1_color <= pending_color;
      s2_color <= s1_color;
      s3_color <= s2_color;
      s4_color <= s3_color;
      s5_color <= s4_color;
      s6_color <= s5_color;
      s7_color <= s6_color;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      s3_named  <= run_read.valid;
      s3_hit    <= a_hit;
      s3_bypass <= link_write_data.label;

      s4_named  <= s3_named;
      s4_parent <= s3_parent;

      s5_named  <= s4_named;
      s5_hit    <= b_hit;
      s5_bypass <= link_write_data;

      s6_named  <= s5_named;
      s6_root   <= s5_root;

      s7_named  <= s6_named;
      s7_root   <= follow(s6_root, merge);
      s7_hit    <= region_hit;
    end
  end

  sram_1r1w #(.WIDTH($bits(link_t)), .DEPTH(NUM_LABELS)) u_links_a (
    .clk    (clk),
    .wr_en  (clock_enable && link_write_en),
    .wr_addr(link_write_label),
    .wr_data(link_write_data),
    .rd_en  (clock_enable && link_a_read_en),
    .rd_addr(link_a_read_label),
    .rd_data(link_a_read)
  );

  sram_1r1w #(.WIDTH($bits(link_t)), .DEPTH(NUM_LABELS)) u_links_b (
    .clk    (clk),
    .wr_en  (clock_enable && link_write_en),
    .wr_addr(link_write_label),
    .wr_data(link_write_data),
    .rd_en  (clock_enable && s4_lookup && !b_hit),
    .rd_addr(s4_parent),
    .rd_data(link_b_read)
  );

  // decide contacts, survivor and merge

  logic      survivor_valid;
  link_t     survivor;
  logic      old_valid;
  link_t     old_root;
  logic      previous_end;
  logic [X_BITS-1:0] run_start_x;

  label_count_t fresh;
  label_t       head;
  label_t       tail;
  label_t       free_end;
  label_t       row_tail;
  label_count_t live_count;
  logic         overflow;
  logic [15:0]  dropped;

  logic   d_old_contact;
  logic   d_new_contact;
  logic   d_new_hit;
  logic   d_old_hit;
  link_t  d_new;
  link_t  d_old;
  logic   d_base_valid;
  link_t  d_base;
  logic   d_same;
  logic   d_new_first;
  logic   d_merge;
  logic   d_final_valid;
  link_t  d_final;
  label_t d_loser;
  logic   d_add_old;
  logic   d_add_new;
  logic   d_old_from_write;
  logic   d_new_from_write;
  logic   d_fetch_from_write;
  logic   d_need_label;
  logic   d_alloc_fresh;
  logic   d_alloc_list;
  logic   d_drop;
  logic [X_BITS-1:0] d_start_x;

  always_comb begin
    logic pair_same;
    logic new_is_survivor;
    logic old_is_survivor;
    logic new_before_old;
    logic new_before_survivor;
    logic take_new;

    d_new_hit = merge.valid && s7_root.label == merge.loser;
    d_old_hit = merge.valid && old_root.label == merge.loser;
    d_new     = d_new_hit ? merge_link : s7_root;
    d_old     = d_old_hit ? merge_link : old_root;

    d_old_contact = s7.run_start && s7.old_touch && old_valid;
    d_new_contact = s7.upper_new && s7.new_touch && s7_named;

    // Compare the stored labels and the winner of last cycle's merge in parallel,
    // so the merge bypass stays out of the compare chain.
    pair_same = (old_root.label == s7_root.label)
             || (d_old_hit && s7_root.label == merge.winner)
             || (d_new_hit && old_root.label == merge.winner);
    new_is_survivor = (s7_root.label == survivor.label)
                   || (d_new_hit && merge.winner == survivor.label);
    old_is_survivor = (old_root.label == survivor.label)
                   || (d_old_hit && merge.winner == survivor.label);

    if (d_old_hit)
      new_before_old = s7_root.start < merge.start;
    else if (d_new_hit)
      new_before_old = merge.start < old_root.start;
    else
      new_before_old = s7_root.start < old_root.start;
    new_before_survivor = s7_root.start < survivor.start;

    d_base_valid = s7.run_start ? d_old_contact : survivor_valid;
    d_base       = s7.run_start ? d_old : survivor;
    d_same       = s7.run_start ? pair_same : new_is_survivor;
    d_new_first  = s7.run_start ? new_before_old : new_before_survivor;

    take_new      = d_new_contact && !d_base_valid;
    d_merge       = d_new_contact && d_base_valid && !d_same;
    d_final_valid = d_base_valid || d_new_contact;
    d_final       = (take_new || (d_merge && d_new_first)) ? d_new : d_base;
    d_loser       = d_new_first ? d_base.label : d_new.label;
    d_add_old     = d_old_contact;
    d_add_new     = take_new || d_merge;

    // the run that ended last cycle is written back while this step adds
    d_old_from_write   = previous_end && old_is_survivor;
    d_new_from_write   = previous_end && new_is_survivor;
    d_fetch_from_write = write_back_en && ((s7_root.label == write_back_label)
                      || (d_new_hit && merge.winner == write_back_label));

    d_start_x = s7.run_start ? {s7.x, !s7.pixels[0]} : run_start_x;

    // a run without upper contact takes a label when it ends
    d_need_label  = s7.valid && s7.run_end && !d_final_valid;
    d_alloc_fresh = d_need_label && !fresh[LABEL_BITS];
    d_alloc_list  = d_need_label && fresh[LABEL_BITS] && head != free_end;
    d_drop        = d_need_label && fresh[LABEL_BITS] && head == free_end;
  end

  // add-stage controls
  /* verilator lint_off UNUSEDSIGNAL */
  step_t  a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   a_add_old;
  logic   a_add_new;
  logic   a_old_from_write;
  logic   a_new_from_write;
  logic   a_alloc;
  logic   a_alloc_fresh;
  label_t a_fresh_label;
  logic   a_drop;
  label_t a_survivor;
  label_t a_new_label;
  logic [Y_BITS+X_BITS-1:0] a_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a            <= '0;
      merge        <= '0;
      merge_old    <= '0;
      previous_end <= 1'b0;
    end else if (clock_enable) begin
      if (abort) begin
        a            <= '0;
        merge        <= '0;
        merge_old    <= '0;
        previous_end <= 1'b0;
      end else begin
        a            <= s7;
        merge.valid  <= s7.valid && d_merge;
        merge.loser  <= d_loser;
        merge.winner <= d_final.label;
        merge.start  <= d_final.start;
        merge_old    <= merge;
        previous_end <= s7.valid && s7.run_end && d_final_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      a_add_old        <= d_add_old;
      a_add_new        <= d_add_new;
      a_old_from_write <= d_old_from_write;
      a_new_from_write <= d_new_from_write;
      a_alloc          <= d_alloc_fresh || d_alloc_list;
      a_alloc_fresh    <= d_alloc_fresh;
      a_fresh_label    <= fresh[LABEL_BITS-1:0];
      a_drop           <= d_drop;
      a_survivor       <= d_final.label;
      a_new_label      <= d_new.label;
      a_start          <= {row, d_start_x};

      if (s7.valid) begin
        survivor_valid <= d_final_valid;
        survivor       <= d_final;
        if (s7.run_start)
          run_start_x <= d_start_x;
      end

      // the last upper run that entered the window, for the next run's first contact
      if (s7.valid && s7.upper_new) begin
        old_valid <= s7_named;
        old_root  <= d_new;
      end else begin
        if (s7.valid && s7.lead)
          old_valid <= 1'b0;
        old_root <= d_old;
      end
    end
  end

  // free list and loser lists in one circular buffer

  logic         list_read_en;
  label_t       list_read_address;
  loser_entry_t list_read;
  loser_entry_t list_write;
  label_t       alloc_label;
  label_t       result_label;

  assign list_write.winner = merge.winner;
  assign list_write.loser  = merge.loser;
  assign alloc_label  = a_alloc_fresh ? a_fresh_label : list_read.loser;
  assign result_label = a_alloc ? alloc_label : a_survivor;

  sram_1r1w #(.WIDTH($bits(loser_entry_t)), .DEPTH(NUM_LABELS)) u_label_list (
    .clk    (clk),
    .wr_en  (clock_enable && merge.valid),
    .wr_addr(tail),
    .wr_data(list_write),
    .rd_en  (clock_enable && list_read_en),
    .rd_addr(list_read_address),
    .rd_data(list_read)
  );

  // write the run table and the region record

  logic       run_write_en;
  run_t       run_write_index;
  run_entry_t run_write_data;

  assign run_write_en    = a.valid && a.run_end;
  assign run_write_index = a.run;
  assign run_write_data.valid = !a_drop;
  assign run_write_data.label = result_label;

  // run table, one half per row parity
  sram_1r1w #(.WIDTH($bits(run_entry_t)), .DEPTH(2 * ROW_PAIRS)) u_run_table (
    .clk    (clk),
    .wr_en  (clock_enable && run_write_en),
    .wr_addr({row[0], run_write_index}),
    .wr_data(run_write_data),
    .rd_en  (clock_enable && s1.valid && s1_next.upper_new),
    .rd_addr({~row[0], upper_index}),
    .rd_data(run_read)
  );

  // held record of the last upper run, tracked under its current root
  label_t held_label;
  logic   held_hit;
  logic   held_from_write;

  assign held_hit        = merge.valid && held_label == merge.loser;
  assign held_from_write = write_back_en && ((held_label == write_back_label)
                        || (held_hit && merge.winner == write_back_label));

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (a.valid && a.upper_new)
        held_label <= follow_label(a_new_label, merge);
      else if (held_hit)
        held_label <= merge.winner;
    end
  end

  region_record_t sums;

  region_accumulator u_accumulator (
    .clk                (clk),
    .clock_enable       (clock_enable),
    .pair_valid         (s7.valid && !s7.lead),
    .pair_first         (s7.x == '0),
    .pair_pixels        (s7.pixels),
    .pair_color         (s7_color),
    .pair_x             (s7.x),
    .row                (row),
    .row_square         (row_square),
    .fetch_record       (region_read),
    .fetch_from_write   (d_fetch_from_write),
    .fetch_from_previous(s7_hit),
    .add_valid          (a.valid && a.pixels != '0),
    .add_run_start      (a.run_start),
    .add_held           (a_add_old),
    .add_fetched        (a_add_new),
    .held_from_write    (a_old_from_write),
    .fetched_from_write (a_new_from_write),
    .hold_fetched       (a.valid && a.upper_new),
    .hold_from_write    (held_from_write),
    .sums               (sums)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_back_en <= 1'b0;
    else if (clock_enable)
      write_back_en <= !abort && a.valid && a.run_end && !a_drop;
  end

  always_ff @(posedge clk) begin
    if (clock_enable)
      write_back_label <= result_label;
  end

  // flatten the row's links, last loser first

  logic   flatten_busy;
  label_t flatten_pointer;
  label_t flatten_left;
  logic   f1_valid;
  logic   f2_valid;
  logic   f2_hit;
  label_t f2_loser;
  link_t  f2_bypass;
  link_t  f2_root;
  logic   f1_hit;
  logic   row_closing;

  assign row_closing = a.valid && a.last;
  assign f1_hit      = link_write_en && link_write_label == list_read.winner;
  assign f2_root     = f2_hit ? f2_bypass : link_a_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flatten_busy <= 1'b0;
      f1_valid     <= 1'b0;
      f2_valid     <= 1'b0;
    end else if (clock_enable) begin
      if (abort) begin
        flatten_busy <= 1'b0;
        f1_valid     <= 1'b0;
        f2_valid     <= 1'b0;
      end else begin
        if (row_closing && (tail != row_tail || merge.valid))
          flatten_busy <= 1'b1;
        else if (flatten_busy && flatten_left == 9'd1)
          flatten_busy <= 1'b0;
        f1_valid <= flatten_busy;
        f2_valid <= f1_valid;
      end
    end
  end

  // The last loser was pushed in the add cycle, so the count below includes it.
  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (row_closing) begin
        flatten_pointer <= tail - 1'b1 + label_t'(merge.valid);
        flatten_left    <= tail - row_tail + label_t'(merge.valid);
      end else if (flatten_busy) begin
        flatten_pointer <= flatten_pointer - 1'b1;
        flatten_left    <= flatten_left - 1'b1;
      end
      f2_hit    <= f1_hit;
      f2_loser  <= list_read.loser;
      f2_bypass <= link_write_data;
    end
  end

  assign row_end = (row_closing && tail == row_tail && !merge.valid)
                || (f2_valid && !f1_valid && !flatten_busy);

  // read the list for a new label or for flattening
  assign list_read_en      = (s7.valid && d_alloc_list) || flatten_busy;
  assign list_read_address = flatten_busy ? flatten_pointer : head;

  // write a merge, a new label or a flattened loser
  always_comb begin
    link_write_en    = 1'b0;
    link_write_label = merge.loser;
    link_write_data  = merge_link;
    if (f2_valid) begin
      link_write_en    = 1'b1;
      link_write_label = f2_loser;
      link_write_data  = f2_root;
    end else if (merge.valid) begin
      link_write_en    = 1'b1;
    end else if (a.valid && a_alloc) begin
      link_write_en    = 1'b1;
      link_write_label = alloc_label;
      link_write_data.start = a_start;
      link_write_data.label = alloc_label;
    end
  end

  // share the first equivalence read with flattening
  assign link_a_read_en    = f1_valid ? !f1_hit : (s2_lookup && !a_hit);
  assign link_a_read_label = f1_valid ? list_read.winner : run_read.label;

  // label bookkeeping

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh      <= '0;
      head       <= '0;
      tail       <= '0;
      free_end   <= '0;
      row_tail   <= '0;
      live_count <= '0;
      overflow   <= 1'b0;
      dropped    <= '0;
    end else if (clock_enable) begin
      if (in_valid && in_tag.sof) begin
        fresh      <= '0;
        head       <= '0;
        tail       <= '0;
        free_end   <= '0;
        row_tail   <= '0;
        live_count <= '0;
        overflow   <= 1'b0;
        dropped    <= '0;
      end else if (!abort) begin
        if (s7.valid && d_alloc_fresh)
          fresh <= fresh + 1'b1;
        if (s7.valid && d_alloc_list)
          head <= head + 1'b1;
        if (merge.valid)
          tail <= tail + 1'b1;
        if (s7.valid && (d_alloc_fresh || d_alloc_list) && !d_merge)
          live_count <= live_count + 1'b1;
        else if (s7.valid && d_merge)
          live_count <= live_count - 1'b1;
        if (s7.valid && d_drop) begin
          overflow <= 1'b1;
          if (dropped != '1)
            dropped <= dropped + 1'b1;
        end
        // the losers of the previous row become free at the end of this one
        if (row_end) begin
          free_end <= row_tail;
          row_tail <= tail;
        end
      end
    end
  end

  // frame results

  logic frame_closing;

  assign frame_closing = row_end && row_last && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done         <= 1'b0;
      frame_regions      <= '0;
      frame_overflow     <= 1'b0;
      frame_dropped_runs <= '0;
    end else if (clock_enable) begin
      frame_done <= frame_closing;
      if (frame_closing) begin
        frame_regions      <= live_count;
        frame_overflow     <= overflow;
        frame_dropped_runs <= dropped;
      end
    end
  end

  // no row, frame end or write in flight
  assign idle = !labeling && !row_waiting && !pending && !flush && !pass_done && !row_done
             && !row_return && !s1.valid && !s2.valid && !s3.valid && !s4.valid && !s5.valid
             && !s6.valid && !s7.valid && !a.valid && !merge.valid && !flatten_busy && !f1_valid
             && !f2_valid && !write_back_en && !frame_done;

  // region banks

  region_table #(.CHANNEL_INDEX(CHANNEL_INDEX), .CLASS_INDEX(CLASS_INDEX)) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .clock_enable(clock_enable),
    .label_bank  (bank),
    .read_en     (region_read_en),
    .read_label  (s6_root.label),
    .read_record (region_read),
    .write_en    (write_back_en || f2_valid),
    .write_label (f2_valid ? f2_loser : write_back_label),
    .write_live  (!f2_valid),
    .write_record(sums),
    .close_en    (frame_closing),
    .close_used  (fresh),
    .drain_bank  (drain_bank),
    .drain_read  (drain_read),
    .drain_label (drain_label),
    .drain_valid (drain_valid),
    .drain_live  (drain_live),
    .drain_record(drain_record)
  );

`ifndef SYNTHESIS
  // Shadow the free list and the equivalence table to check the labeling rules.
  logic [NUM_LABELS-1:0] listed;
  label_t                shadow_parent [NUM_LABELS];
  position_t             shadow_start  [NUM_LABELS];
  int unsigned           row_cycles;
  int unsigned           row_merges;
  logic                  row_timing;
  label_t                old_label_used;

  function automatic bit is_root(link_t value);
    if (merge.valid && value.label == merge.loser)
      return 1'b0;
    return shadow_parent[value.label] == value.label && shadow_start[value.label] == value.start;
  endfunction

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (in_valid && in_tag.sof)
        listed <= '1;
      else begin
        if (a.valid && a_alloc) begin
          if (!listed[alloc_label])
            $error("%m: label %0d allocated but not in the free list", alloc_label);
          listed[alloc_label] <= 1'b0;
        end
        if (merge.valid) begin
          if (listed[merge.loser])
            $error("%m: loser %0d is already in the free list", merge.loser);
          listed[merge.loser] <= 1'b1;
        end
      end

      if (link_write_en) begin
        shadow_parent[link_write_label] <= link_write_data.label;
        if (link_write_data.label == link_write_label)
          shadow_start[link_write_label] <= link_write_data.start;
      end

      if (s7.valid && d_old_contact && !is_root(d_old))
        $error("%m: row %0d pair %0d: old contact %0d is not a root", row, s7.x, d_old.label);
      if (s7.valid && d_new_contact && !is_root(d_new))
        $error("%m: row %0d pair %0d: new contact %0d is not a root", row, s7.x, d_new.label);

      // the held record must belong to the root the decision stage used
      old_label_used <= d_old.label;
      if (a.valid && a_add_old && !a_old_from_write && held_label != old_label_used)
        $error("%m: held record of %0d added for old contact %0d", held_label, old_label_used);

      if (write_back_en && f2_valid)
        $error("%m: write-back and flattening collide");
      if (merge.valid && a.valid && a_alloc)
        $error("%m: merge and new label in one cycle");
    end
  end

  // Check the pair tags against the row and column counts.
  logic [PAIR_BITS-1:0] expected_x;

  always_ff @(posedge clk) begin
    if (clock_enable && accept) begin
      if (in_tag.y != (in_tag.sof ? '0 : row) || in_tag.x != (in_tag.sof ? '0 : expected_x))
        $error("%m: pair tag (%0d, %0d) out of order", in_tag.x, in_tag.y);
      expected_x <= in_tag.eol ? '0 : in_tag.x + 1'b1;
    end
  end

  // Bound the time from an eol to its row_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_timing <= 1'b0;
    end else if (clock_enable) begin
      if (abort) begin
        row_timing <= 1'b0;
      end else if (accept && in_tag.eol) begin
        row_timing <= 1'b1;
        row_cycles <= 0;
        row_merges <= row_merges;
      end else if (row_timing) begin
        row_cycles <= row_cycles + 1;
        if (row_done) begin
          row_timing <= 1'b0;
          if (row_cycles > row_merges + 40)
            $error("%m: row %0d took %0d cycles after its eol with %0d merges",
                   row - 1, row_cycles, row_merges);
        end
      end
    end
    if (clock_enable && accept && in_tag.x == '0)
      row_merges <= 0;
    else if (clock_enable && s7.valid && d_merge)
      row_merges <= row_merges + 1;
  end
`endif

endmodule
