// ====================================================================
// fme_tb.sv  Top-level self-checking testbench
// ====================================================================

`timescale 1ns/1ps

// ====================================================================
// Reference model
// ====================================================================

package fme_tb_model;

  localparam int LATENCY          = 21;
  localparam int VECTOR_LIMIT     = 16383;
  localparam int PERIOD_MALFORMED = 3;

  // Subpel_Filters at the even phases, from the AV1 Bitstream and Decoding
  // Process Specification, section 7.11.3.4. Indexed [set][phase / 2][tap].
  localparam int KERNEL [3][8][8] = '{
    '{'{ 0,  0,   0, 128,   0,   0,  0,  0},
      '{ 0,  2, -10, 122,  18,  -4,  0,  0},
      '{ 0,  2, -14, 110,  38, -10,  2,  0},
      '{ 0,  2, -16,  94,  58, -12,  2,  0},
      '{ 0,  2, -14,  76,  76, -14,  2,  0},
      '{ 0,  2, -12,  58,  94, -16,  2,  0},
      '{ 0,  2, -10,  38, 110, -14,  2,  0},
      '{ 0,  0,  -4,  18, 122, -10,  2,  0}},
    '{'{ 0,  0,   0, 128,   0,   0,  0,  0},
      '{ 0,  0,  26,  62,  36,   4,  0,  0},
      '{ 0,  0,  20,  60,  42,   6,  0,  0},
      '{ 0,  0,  16,  56,  46,  10,  0,  0},
      '{ 0, -2,  14,  52,  52,  14, -2,  0},
      '{ 0,  0,  10,  46,  56,  16,  0,  0},
      '{ 0,  0,   6,  42,  60,  20,  0,  0},
      '{ 0,  0,   4,  36,  62,  26,  0,  0}},
    '{'{ 0,  0,   0, 128,   0,   0,  0,  0},
      '{-2,  6, -12, 124,  16,  -6,  4, -2},
      '{-4, 10, -22, 116,  38, -14,  6, -2},
      '{-4, 10, -24, 100,  60, -20,  8, -2},
      '{-4, 12, -24,  80,  80, -24, 12, -4},
      '{-2,  8, -20,  60, 100, -24, 10, -4},
      '{-2,  6, -14,  38, 116, -22, 10, -4},
      '{-2,  4,  -6,  16, 124, -12,  6, -2}}
  };

  // ------------------------------------------------------------------
  // Arithmetic helpers
  // ------------------------------------------------------------------

  function automatic int round2(int value, int bits);
    return (value + (1 << (bits - 1))) >>> bits;
  endfunction

  function automatic int clip_sample(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // A component of 8 uses integer offset 0 and the phase-0 kernel one tap later
  function automatic int tap(int set, int d, int t);
    if (d == 8)
      return (t == 4) ? 128 : 0;
    return KERNEL[set][d & 7][t];
  endfunction

  function automatic int integer_part(int d);
    return (d == 8) ? 0 : (d >>> 3);
  endfunction

  function automatic int rate_index(int a); /* verilator no_inline_task */
    int msb;
    int index;
    if (a < 8)
      return a;
    msb = 0;
    for (int i = 0; i < 18; i++)
      if (((a >> i) & 1) != 0)
        msb = i;
    index = 2 * msb + ((a >> (msb - 1)) & 1) + 2;
    return (index > 31) ? 31 : index;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit vector_ok(int v);
    return v >= -VECTOR_LIMIT && v <= VECTOR_LIMIT;
  endfunction

  // Window rows read by a pass, as row numbers -4..19
  function automatic void pass_rows(int dy, output int first, output int last); /* verilator no_inline_task */
    if ((dy & 7) != 0) begin
      first = (dy >>> 3) - 3;
      last  = first + 22;
    end else if (dy == 8) begin
      first = 1;
      last  = 16;
    end else begin
      first = dy >>> 3;
      last  = first + 15;
    end
  endfunction

  // ------------------------------------------------------------------
  // Rate tables
  // ------------------------------------------------------------------

  class RateTables;
    int row [32];
    int col [32];
    int lambda_default;

    function new();
      foreach (row[i])
        row[i] = 0;
      foreach (col[i])
        col[i] = 0;
      lambda_default = 0;
    endfunction

    function RateTables copy();
      RateTables other = new();
      other.row            = row;
      other.col            = col;
      other.lambda_default = lambda_default;
      return other;
    endfunction

    function void write(int address, int data);
      if (address < 'h80)
        row[address >> 2] = data & 'hFF;
      else if (address < 'h100)
        col[(address >> 2) - 32] = data & 'hFF;
      else if (address == 'h100)
        lambda_default = data & 'hFFFF;
    endfunction

    function int read(int address);
      if (address < 'h80)
        return row[address >> 2];
      if (address < 'h100)
        return col[(address >> 2) - 32];
      return lambda_default;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // One block as the unit receives it
  // ------------------------------------------------------------------

  class Block;
    logic [127:0] desc;
    int           window [24][24];
    int           source [16][16];
    bit           win_error;
    bit           src_error;
    int           satd_cache [17][17];
    int           prediction [16][16];

    function new();
      desc      = '0;
      win_error = 0;
      src_error = 0;
      foreach (window[y, x])
        window[y][x] = 0;
      foreach (source[r, c])
        source[r][c] = 0;
      foreach (prediction[r, c])
        prediction[r][c] = 0;
      clear_cache();
    endfunction

    function void clear_cache();
      foreach (satd_cache[i, j])
        satd_cache[i][j] = -1;
    endfunction

    function int mv_col();  return int'($signed(desc[15:0]));  endfunction
    function int mv_row();  return int'($signed(desc[31:16])); endfunction
    function int p0_col();  return int'($signed(desc[47:32])); endfunction
    function int p0_row();  return int'($signed(desc[63:48])); endfunction
    function int p1_col();  return int'($signed(desc[79:64])); endfunction
    function int p1_row();  return int'($signed(desc[95:80])); endfunction
    function int filt_x();  return int'(desc[97:96]);          endfunction
    function int filt_y();  return int'(desc[99:98]);          endfunction
    function int lambda();  return int'(desc[115:100]);        endfunction
    function bit use_def(); return desc[116];                  endfunction
    function int tag();     return int'(desc[124:117]);        endfunction

    function bit malformed_desc();
      return filt_x() == 3 || filt_y() == 3
          || (mv_col() & 7) != 0 || (mv_row() & 7) != 0
          || !vector_ok(mv_col()) || !vector_ok(mv_row())
          || !vector_ok(p0_col()) || !vector_ok(p0_row())
          || !vector_ok(p1_col()) || !vector_ok(p1_row());
    endfunction

    function bit malformed();
      return win_error || src_error || malformed_desc();
    endfunction

    function void predict(int dx, int dy);
      int h [24][16];
      int ix;
      int iy;
      int sum;
      ix = integer_part(dx);
      iy = integer_part(dy);
      for (int y = 0; y < 24; y++)
        for (int c = 0; c < 16; c++) begin
          sum = 0;
          for (int t = 0; t < 8; t++)
            sum += tap(filt_x(), dx, t) * window[y][c + ix + 1 + t];
          h[y][c] = round2(sum, 3);
        end
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++) begin
          sum = 0;
          for (int t = 0; t < 8; t++)
            sum += tap(filt_y(), dy, t) * h[r + iy + 1 + t][c];
          prediction[r][c] = clip_sample(round2(sum, 11));
        end
    endfunction

    function int satd(int dx, int dy);
      int residual [4][4];
      int rows [4][4];
      int a;
      int b;
      int c;
      int d;
      int total;
      if (satd_cache[dx + 8][dy + 8] >= 0)
        return satd_cache[dx + 8][dy + 8];
      predict(dx, dy);
      total = 0;
      for (int by = 0; by < 4; by++)
        for (int bx = 0; bx < 4; bx++) begin
          for (int i = 0; i < 4; i++)
            for (int j = 0; j < 4; j++)
              residual[i][j] = source[4 * by + i][4 * bx + j] - prediction[4 * by + i][4 * bx + j];
          for (int i = 0; i < 4; i++) begin
            a = residual[i][0] + residual[i][1];
            b = residual[i][0] - residual[i][1];
            c = residual[i][2] + residual[i][3];
            d = residual[i][2] - residual[i][3];
            rows[i][0] = a + c;
            rows[i][1] = b + d;
            rows[i][2] = a - c;
            rows[i][3] = b - d;
          end
          for (int j = 0; j < 4; j++) begin
            a = rows[0][j] + rows[1][j];
            b = rows[0][j] - rows[1][j];
            c = rows[2][j] + rows[3][j];
            d = rows[2][j] - rows[3][j];
            total += magnitude(a + c) + magnitude(b + d) + magnitude(a - c) + magnitude(b - d);
          end
        end
      satd_cache[dx + 8][dy + 8] = total;
      return total;
    endfunction

    function int rate(RateTables tables, int dx, int dy);
      int vcol;
      int vrow;
      int r0;
      int r1;
      vcol = mv_col() + dx;
      vrow = mv_row() + dy;
      r0 = tables.row[rate_index(magnitude(vrow - p0_row()))] + tables.col[rate_index(magnitude(vcol - p0_col()))];
      r1 = tables.row[rate_index(magnitude(vrow - p1_row()))] + tables.col[rate_index(magnitude(vcol - p1_col()))];
      return (r0 < r1) ? r0 : r1;
    endfunction

    function int cost(RateTables tables, int dx, int dy);
      int lambda_used;
      lambda_used = use_def() ? tables.lambda_default : lambda();
      return satd(dx, dy) + ((lambda_used * rate(tables, dx, dy)) >> 8);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // H-row memory tags
  // ------------------------------------------------------------------

  class HrowTags;
    bit valid [2];
    int dx [2];
    int first [2];
    int last [2];
    int last_written;
    int hrow_passes;
    int window_reads;
    int hrow_reads [2];
    int source_reads;

    function new();
      valid         = '{0, 0};
      dx            = '{0, 0};
      first         = '{0, 0};
      last          = '{0, 0};
      last_written  = 1;
      hrow_passes   = 0;
      window_reads  = 0;
      hrow_reads    = '{0, 0};
      source_reads  = 0;
    endfunction

    function bit serves(int memory, int cdx, int cdy);
      int need_first;
      int need_last;
      pass_rows(cdy, need_first, need_last);
      return valid[memory] && dx[memory] == cdx && need_first >= first[memory] && need_last <= last[memory];
    endfunction

    // Issue cycles of one candidate pass, with the tag update of a window
    // pass and the memory reads of section 4.2 of the specification
    function int issue(int pdx, int pdy, int cdx, int cdy);
      bit vertical_phase;
      int target;
      vertical_phase = (pdy & 7) != 0;
      source_reads += 64;
      if (serves(0, pdx, pdy) || serves(1, pdx, pdy)) begin
        hrow_passes++;
        hrow_reads[serves(0, pdx, pdy) ? 0 : 1] += vertical_phase ? 92 : 64;
        return vertical_phase ? 156 : 128;
      end
      window_reads += vertical_phase ? 23 : 16;
      if (serves(0, cdx, cdy))
        target = 1;
      else if (serves(1, cdx, cdy))
        target = 0;
      else
        target = 1 - last_written;
      valid[target] = 1;
      dx[target]    = pdx;
      pass_rows(pdy, first[target], last[target]);
      last_written = target;
      return vertical_phase ? 184 : 128;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Search outcome and the statistics the tests collect
  // ------------------------------------------------------------------

  class SearchResult;
    logic [63:0] result;
    bit          malformed;
    int          period;
    int          sum_p;
    int          batches;
    int          empty;
    int          candidates;
    int          hrow_passes;
    int          phase_seen [2][3][8];
    bit          tie_seen [5][5];
    int          caps [3];
    int          offset_skips [4];
    int          vector_skips [4];
    int          visited_skips;
    int          plus8;
    bit          tag_valid [2];
    int          tag_dx [2];
    int          tag_first [2];
    int          tag_last [2];
    int          window_reads;
    int          hrow_reads [2];
    int          source_reads;

    function new();
      result        = '0;
      malformed     = 0;
      period        = 0;
      sum_p         = 0;
      batches       = 0;
      empty         = 0;
      candidates    = 0;
      hrow_passes   = 0;
      foreach (phase_seen[i, j, k])
        phase_seen[i][j][k] = 0;
      foreach (tie_seen[i, j])
        tie_seen[i][j] = 0;
      caps          = '{0, 0, 0};
      offset_skips  = '{0, 0, 0, 0};
      vector_skips  = '{0, 0, 0, 0};
      visited_skips = 0;
      plus8         = 0;
      tag_valid     = '{0, 0};
      tag_dx        = '{0, 0};
      tag_first     = '{0, 0};
      tag_last      = '{0, 0};
      window_reads  = 0;
      hrow_reads    = '{0, 0};
      source_reads  = 0;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Diamond search with the cycle model
  // ------------------------------------------------------------------

  class Searcher;
    static function SearchResult search(Block b, RateTables tables);
      SearchResult outcome;
      HrowTags     tags;
      bit          costed [17][17];
      int          steps [3];
      int          step_dx [4];
      int          step_dy [4];
      int          issue_order [4];
      bit          present [4];
      int          cost [5];
      int          ndx [4];
      int          ndy [4];
      int          cx;
      int          cy;
      int          moves;
      int          winner;
      int          s;
      int          d;
      int          col;
      int          row;
      int          fx;
      int          fy;

      // Directions in tie order: up, left, right, down
      steps       = '{4, 2, 1};
      step_dx     = '{0, -1, 1, 0};
      step_dy     = '{-1, 0, 0, 1};
      issue_order = '{0, 3, 1, 2};

      outcome = new();
      if (b.malformed()) begin
        outcome.malformed = 1;
        outcome.result    = {1'b1, b.desc[124:117], 23'h7FFFFF, b.desc[31:16], b.desc[15:0]};
        outcome.period    = PERIOD_MALFORMED;
        return outcome;
      end

      foreach (costed[i, j])
        costed[i][j] = 0;
      tags = new();
      fx = b.filt_x();
      fy = b.filt_y();

      // Center
      cx = 0;
      cy = 0;
      cost[0] = b.cost(tables, 0, 0);
      costed[8][8] = 1;
      outcome.sum_p += tags.issue(0, 0, 0, 0);
      outcome.candidates++;
      outcome.batches++;
      outcome.phase_seen[0][fx][0] += 1;
      outcome.phase_seen[1][fy][0] += 1;

      for (int level = 0; level < 3; level++) begin
        s = steps[level];
        moves = 0;
        forever begin
          // Form the batch
          for (int k = 0; k < 4; k++) begin
            ndx[k] = cx + s * step_dx[k];
            ndy[k] = cy + s * step_dy[k];
            col = b.mv_col() + ndx[k];
            row = b.mv_row() + ndy[k];
            present[k] = 0;
            if (ndx[k] < -8 || ndx[k] > 8 || ndy[k] < -8 || ndy[k] > 8)
              outcome.offset_skips[k]++;
            else if (!vector_ok(col) || !vector_ok(row))
              outcome.vector_skips[k]++;
            else if (costed[ndx[k] + 8][ndy[k] + 8])
              outcome.visited_skips++;
            else
              present[k] = 1;
          end
          if (!(present[0] || present[1] || present[2] || present[3])) begin
            outcome.empty++;
            break;
          end

          // Issue in the order up, down, left, right
          for (int k = 0; k < 4; k++) begin
            d = issue_order[k];
            if (present[d]) begin
              outcome.sum_p += tags.issue(ndx[d], ndy[d], cx, cy);
              cost[d + 1] = b.cost(tables, ndx[d], ndy[d]);
              costed[ndx[d] + 8][ndy[d] + 8] = 1;
              outcome.candidates++;
              outcome.phase_seen[0][fx][ndx[d] & 7] += 1;
              outcome.phase_seen[1][fy][ndy[d] & 7] += 1;
              if (ndx[d] == 8 || ndy[d] == 8)
                outcome.plus8++;
            end
          end
          outcome.batches++;

          // Decide, ties in the order center, up, left, right, down
          winner = 0;
          for (int k = 0; k < 4; k++)
            if (present[k] && cost[k + 1] < cost[winner])
              winner = k + 1;
          for (int k = winner + 1; k < 5; k++)
            if (present[k - 1] && cost[k] == cost[winner])
              outcome.tie_seen[winner][k] = 1;
          if (winner == 0)
            break;
          cx = ndx[winner - 1];
          cy = ndy[winner - 1];
          cost[0] = cost[winner];
          moves++;
          if (moves == 3) begin
            outcome.caps[level]++;
            break;
          end
        end
      end

      col = b.mv_col() + cx;
      row = b.mv_row() + cy;
      outcome.result        = {1'b0, b.desc[124:117], 23'(cost[0]), 16'(row), 16'(col)};
      outcome.period        = outcome.sum_p + outcome.batches * (LATENCY - 2) + outcome.empty;
      outcome.hrow_passes   = tags.hrow_passes;
      outcome.tag_valid     = tags.valid;
      outcome.tag_dx        = tags.dx;
      outcome.tag_first     = tags.first;
      outcome.tag_last      = tags.last;
      outcome.window_reads  = tags.window_reads;
      outcome.hrow_reads    = tags.hrow_reads;
      outcome.source_reads  = tags.source_reads;
      return outcome;
    endfunction
  endclass

  function automatic SearchResult search(Block b, RateTables tables);
    return Searcher::search(b, tables);
  endfunction

  // ------------------------------------------------------------------
  // Block content
  // ------------------------------------------------------------------

  function automatic int unsigned next_random(ref int unsigned state); /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Own generator keeps every run identical whatever the simulator seed
  class Generator;
    int unsigned state;
    int          next_tag;

    function new();
      state    = 32'h2545_F491;
      next_tag = 1;
    endfunction

    function void seed(int unsigned value);
      state = value;
    endfunction

    function int rnd(int low, int high);
      return low + int'(next_random(state) % (high - low + 1));
    endfunction

    function RateTables default_tables();
      RateTables t = new();
      for (int i = 0; i < 32; i++) begin
        t.row[i] = 3 * i + rnd(0, 3);
        t.col[i] = 3 * i + rnd(0, 3);
      end
      t.lambda_default = rnd(60, 300);
      return t;
    endfunction

    function logic [127:0] descriptor(int mv_col, int mv_row, int p0_col, int p0_row, int p1_col, int p1_row,
                                      int filt_x, int filt_y, int lambda, bit use_def);
      logic [127:0] d;
      d[15:0]    = 16'(mv_col);
      d[31:16]   = 16'(mv_row);
      d[47:32]   = 16'(p0_col);
      d[63:48]   = 16'(p0_row);
      d[79:64]   = 16'(p1_col);
      d[95:80]   = 16'(p1_row);
      d[97:96]   = 2'(filt_x);
      d[99:98]   = 2'(filt_y);
      d[115:100] = 16'(lambda);
      d[116]     = use_def;
      d[124:117] = 8'(next_tag);
      d[127:125] = 3'(rnd(0, 7));
      next_tag = (next_tag + 1) % 256;
      return d;
    endfunction

    // Smooth random window: bilinear over a coarse grid plus texture
    function Block textured_window();
      Block b = new();
      int   grid [7][7];
      int   base;
      int   spread;
      int   texture;
      int   value;
      base    = rnd(150, 870);
      spread  = rnd(60, 150);
      texture = rnd(2, 12);
      foreach (grid[i, j])
        grid[i][j] = clip_sample(base + rnd(-spread, spread));
      for (int y = 0; y < 24; y++)
        for (int x = 0; x < 24; x++) begin
          value = ((4 - x % 4) * (4 - y % 4) * grid[y / 4][x / 4]
                 + (x % 4) * (4 - y % 4) * grid[y / 4][x / 4 + 1]
                 + (4 - x % 4) * (y % 4) * grid[y / 4 + 1][x / 4]
                 + (x % 4) * (y % 4) * grid[y / 4 + 1][x / 4 + 1] + 8) / 16;
          b.window[y][x] = clip_sample(value + rnd(-texture, texture));
        end
      return b;
    endfunction

    // Window that varies along one slanted direction only. Its cost has a
    // long valley that the search can only follow in small zigzag steps.
    function Block valley_window();
      Block b = new();
      int   knots [20];
      int   slope_x;
      int   slope_y;
      int   position;
      slope_x = rnd(1, 3);
      slope_y = rnd(-3, 3);
      if (slope_y == 0)
        slope_y = 1;
      foreach (knots[i])
        knots[i] = rnd(100, 900);
      for (int y = 0; y < 24; y++)
        for (int x = 0; x < 24; x++) begin
          position = slope_x * x + slope_y * y + 80;
          b.window[y][x] = clip_sample((knots[(position / 8) % 20] * (8 - position % 8)
                                      + knots[(position / 8 + 1) % 20] * (position % 8)) / 8 + rnd(-2, 2));
        end
      return b;
    endfunction

    function void set_source(Block b, int dx, int dy, int noise);
      b.predict(dx, dy);
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          b.source[r][c] = clip_sample(b.prediction[r][c] + rnd(-noise, noise));
      b.clear_cache();
    endfunction

    // Block whose source is the prediction at (dx, dy) plus noise
    function Block target_block(int filt_x, int filt_y, int dx, int dy, int noise = 2, int lambda = -1);
      Block b = textured_window();
      int   mv_col;
      int   mv_row;
      mv_col = 8 * rnd(-1800, 1800);
      mv_row = 8 * rnd(-1800, 1800);
      if (lambda < 0)
        lambda = rnd(0, 160);
      b.desc = descriptor(mv_col, mv_row, mv_col + dx + rnd(-6, 6), mv_row + dy + rnd(-6, 6),
                          mv_col + rnd(-40, 40), mv_row + rnd(-40, 40), filt_x, filt_y, lambda, rnd(0, 3) == 0);
      set_source(b, dx, dy, noise);
      return b;
    endfunction

    function Block valley_block();
      Block b = valley_window();
      int   mv_col;
      int   mv_row;
      int   dx;
      int   dy;
      mv_col = 8 * rnd(-1000, 1000);
      mv_row = 8 * rnd(-1000, 1000);
      dx = rnd(-8, 8);
      dy = rnd(-8, 8);
      b.desc = descriptor(mv_col, mv_row, mv_col + rnd(-40, 40), mv_row + rnd(-40, 40), mv_col + rnd(-40, 40),
                          mv_row + rnd(-40, 40), rnd(0, 2), rnd(0, 2), rnd(0, 3000), 0);
      set_source(b, dx, dy, 2);
      return b;
    endfunction

    function void set_vectors(Block b, int mv_col, int mv_row, int p0_col, int p0_row, int p1_col, int p1_row);
      b.desc[15:0]  = 16'(mv_col);
      b.desc[31:16] = 16'(mv_row);
      b.desc[47:32] = 16'(p0_col);
      b.desc[63:48] = 16'(p0_row);
      b.desc[79:64] = 16'(p1_col);
      b.desc[95:80] = 16'(p1_row);
      b.clear_cache();
    endfunction

    // Flat window, so every candidate has the same SATD and the rate alone
    // orders them. This is the way to produce exact ties.
    function Block flat_block();
      Block b = new();
      int   level;
      int   mv_col;
      int   mv_row;
      level = rnd(100, 900);
      foreach (b.window[y, x])
        b.window[y][x] = level;
      foreach (b.source[r, c])
        b.source[r][c] = clip_sample(level + rnd(-30, 30));
      mv_col = 8 * rnd(-1000, 1000);
      mv_row = 8 * rnd(-1000, 1000);
      b.desc = descriptor(mv_col, mv_row, mv_col + rnd(-24, 24), mv_row + rnd(-24, 24), mv_col + rnd(-60, 60),
                          mv_row + rnd(-60, 60), rnd(0, 2), rnd(0, 2), rnd(16, 700), 0);

      // Every kernel sums to 128, so each prediction is the flat level
      level = b.satd(0, 0);
      foreach (b.satd_cache[i, j])
        b.satd_cache[i][j] = level;
      return b;
    endfunction

    // Source equal to the window, rate centred on the vector: the search
    // stays at the center and leaves the tag of (0, 0) behind.
    function Block center_block(int filt_x, int filt_y);
      Block b = textured_window();
      int   mv_col;
      int   mv_row;
      mv_col = 8 * rnd(-1000, 1000);
      mv_row = 8 * rnd(-1000, 1000);
      b.desc = descriptor(mv_col, mv_row, mv_col, mv_row, mv_col, mv_row, filt_x, filt_y, 400, 0);
      set_source(b, 0, 0, 0);
      return b;
    endfunction

    // Flat block whose rate is least at (dx, dy) through the given
    // predictor. The other predictor lies 4000 eighth samples away, so it
    // never sets the rate near that position.
    function Block lookup_block(int predictor, int dx, int dy);
      Block b = flat_block();
      int   mv_col;
      int   mv_row;
      int   distance;
      mv_col = int'($signed(b.desc[15:0]));
      mv_row = int'($signed(b.desc[31:16]));
      distance = (rnd(0, 1) != 0) ? 4000 : -4000;
      if (predictor == 0)
        b.desc[95:32] = {16'(mv_row - distance), 16'(mv_col + distance), 16'(mv_row + dy), 16'(mv_col + dx)};
      else
        b.desc[95:32] = {16'(mv_row + dy), 16'(mv_col + dx), 16'(mv_row + distance), 16'(mv_col - distance)};
      b.desc[115:100] = 16'd1024;
      b.desc[116] = 1'b0;
      return b;
    endfunction

    // Blocks sharing their vectors, so that one table entry moves all
    function Block sibling_block(Block model, int dx, int dy, bit use_def);
      Block b = target_block(rnd(0, 2), rnd(0, 2), dx, dy, 2, model.lambda());
      set_vectors(b, model.mv_col(), model.mv_row(), model.p0_col(), model.p0_row(), model.p1_col(), model.p1_row());
      b.desc[116] = use_def;
      set_source(b, dx, dy, 2);
      return b;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // A block waiting for its result
  // ------------------------------------------------------------------

  class Expect;
    Block        block;
    longint      ready_cycle;
    bit          has_file;
    logic [63:0] file_result;
    logic [63:0] file_figures;
    SearchResult by_version [int];

    function new(Block b);
      block        = b;
      ready_cycle  = 0;
      has_file     = 0;
      file_result  = '0;
      file_figures = '0;
    endfunction

    function SearchResult outcome(int version, RateTables tables);
      if (!by_version.exists(version))
        by_version[version] = search(block, tables);
      return by_version[version];
    endfunction
  endclass

endpackage

// ====================================================================
// Testbench
// ====================================================================

module fme_tb;

  import fme_tb_model::*;

  // ==================================================================
  // Design under test
  // ==================================================================

  logic         clk          = 0;
  logic         rst_n        = 0;
  logic         s_win_tvalid = 0;
  logic         s_win_tready;
  logic [63:0]  s_win_tdata  = '0;
  logic         s_win_tlast  = 0;
  logic         s_src_tvalid = 0;
  logic         s_src_tready;
  logic [39:0]  s_src_tdata  = '0;
  logic         s_src_tlast  = 0;
  logic         desc_valid   = 0;
  logic         desc_ready;
  logic [127:0] desc_data    = '0;
  logic         res_valid;
  logic         res_ready    = 0;
  logic [63:0]  res_data;
  logic         pclk         = 0;
  logic         presetn      = 0;
  logic         apb_psel     = 0;
  logic         apb_penable  = 0;
  logic         apb_pwrite   = 0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en      = 0;
  logic         test_mode    = 0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  fme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_win_tvalid (s_win_tvalid),
    .s_win_tready (s_win_tready),
    .s_win_tdata  (s_win_tdata),
    .s_win_tlast  (s_win_tlast),
    .s_src_tvalid (s_src_tvalid),
    .s_src_tready (s_src_tready),
    .s_src_tdata  (s_src_tdata),
    .s_src_tlast  (s_src_tlast),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.3137;

  real clk_period = 0.889;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock is offset by a non-integer phase so that its edges
  // drift against the core clock.
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==================================================================
  // Random numbers
  // ==================================================================

  Generator gen = new();

  function automatic int rnd(int low, int high);
    return gen.rnd(low, high);
  endfunction

  // Own generator for stalls, apart from the content generator so that
  // the content does not depend on the design's timing
  int unsigned stall_state = 32'h9E37_79B9;

  function automatic bit stall(int percent);
    return int'(next_random(stall_state) % 100) < percent;
  endfunction

  // ==================================================================
  // Reporting
  // ==================================================================

  int    errors       = 0;
  string test_name    = "";
  real   watchdog_ns  = 200000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    check_reads_at_end();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // ==================================================================
  // Register state seen from the APB side
  // ==================================================================

  // A table version is the table after one more write. The unit must
  // cost a block with the version of every write that reached it before
  // the block started, and with none that started after.
  RateTables versions [$];
  real       write_start [$];
  real       write_done [$];
  bit        write_void [$];
  bit        write_abandoned [$];
  int        version_used = 0;

  // An abandoned write may or may not have been applied
  int        unsure_address = -1;
  int        unsure_value   = 0;

  logic [2:0] sticky_expect = 3'b000;

  // ==================================================================
  // Stream and descriptor drivers
  // ==================================================================

  logic [64:0]  win_queue [$];
  logic [40:0]  src_queue [$];
  logic [127:0] desc_queue [$];
  int           win_gap      = 0;
  int           src_gap      = 0;
  int           desc_gap     = 0;
  bit           inputs_flush = 0;

  always @(posedge clk) begin
    if (inputs_flush) begin
      s_win_tvalid <= 0;
      win_queue.delete();
    end else if (!s_win_tvalid || s_win_tready) begin
      if (win_queue.size() != 0 && !stall(win_gap)) begin
        {s_win_tlast, s_win_tdata} <= win_queue.pop_front();
        s_win_tvalid <= 1;
      end else begin
        s_win_tvalid <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (inputs_flush) begin
      s_src_tvalid <= 0;
      src_queue.delete();
    end else if (!s_src_tvalid || s_src_tready) begin
      if (src_queue.size() != 0 && !stall(src_gap)) begin
        {s_src_tlast, s_src_tdata} <= src_queue.pop_front();
        s_src_tvalid <= 1;
      end else begin
        s_src_tvalid <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (inputs_flush) begin
      desc_valid <= 0;
      desc_queue.delete();
    end else if (!desc_valid || desc_ready) begin
      if (desc_queue.size() != 0 && !stall(desc_gap)) begin
        desc_data  <= desc_queue.pop_front();
        desc_valid <= 1;
      end else begin
        desc_valid <= 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result consumer
  // ------------------------------------------------------------------

  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_HELD_LOW    = 3;

  int res_mode    = READY_ALWAYS;
  int res_percent = 50;
  int res_delay   = 0;

  always @(posedge clk) begin
    case (res_mode)
      READY_RANDOM:
        res_ready <= stall(res_percent);
      READY_AFTER_VALID:
        if (res_valid && !res_ready) begin
          if (res_delay == 0)
            res_ready <= 1;
          else
            res_delay--;
        end else begin
          res_ready <= 0;
          res_delay = int'(next_random(stall_state) % 6);
        end
      READY_HELD_LOW:
        res_ready <= 0;
      default:
        res_ready <= 1;
    endcase
  end

  // ==================================================================
  // Core-side monitor
  // ==================================================================

  class Packet;
    int     sample [24][24];
    bit     error;
    longint end_cycle;

    function new();
      foreach (sample[y, x])
        sample[y][x] = 0;
      error     = 0;
      end_cycle = 0;
    endfunction
  endclass

  typedef struct {
    logic [127:0] desc;
    longint       cycle;
  } desc_record_t;

  typedef struct {
    logic [63:0] result;
    logic [63:0] figures;
  } file_record_t;

  localparam int READY_MARGIN = 12;

  longint       cycle             = 0;
  bit           checking          = 0;
  bit           period_checks     = 1;

  // Framing state of each stream, counted as the unit counts it
  Packet        win_packet        = new();
  int           win_count         = 0;
  bit           win_drop          = 0;
  Packet        src_packet        = new();
  int           src_count         = 0;
  bit           src_drop          = 0;
  Packet        win_done [$];
  Packet        src_done [$];
  desc_record_t desc_done [$];
  file_record_t file_queue [$];
  Expect        expect_queue [$];

  // Transfer counts since the bench started
  int           win_beats         = 0;
  int           src_beats         = 0;
  int           descs_taken       = 0;
  int           win_packets       = 0;
  int           src_packets       = 0;
  int           win_errors_seen   = 0;
  int           src_errors_seen   = 0;
  int           lost_transfers    = 0;

  // Result timing
  int           results           = 0;
  longint       last_result_cycle = 0;
  bit           res_valid_seen    = 0;
  bit           res_ready_seen    = 0;
  logic [63:0]  res_data_seen     = '0;
  bit           res_taken_seen    = 0;
  longint       appear_cycle      = 0;
  real          appear_time       = 0.0;
  bit           previous_valid    = 0;
  longint       previous_appear   = 0;
  real          previous_time     = 0.0;
  real          previous_start    = 0.0;
  longint       previous_taken    = 0;

  // Reset observation
  bit           rst_n_seen        = 0;
  int           reset_edges       = 0;
  int           release_edges     = 100;
  int           reset_length      = 0;
  int           win_rise_edges    = -1;
  int           src_rise_edges    = -1;
  int           desc_rise_edges   = -1;

  // Figures and coverage gathered from checked blocks
  int           period_checked    = 0;
  int           period_skipped    = 0;
  int           write_waits       = 0;
  int           malformed_seen    = 0;
  int           phase_cover [2][3][8];
  bit           tie_cover [5][5];
  int           cap_cover [3];
  int           offset_cover [4];
  int           vector_cover [4];
  int           visited_cover     = 0;
  int           empty_cover       = 0;
  int           plus8_cover       = 0;
  int           hrow_cover        = 0;
  int           overlap_beats     = 0;
  int           beats_at_appear   = 0;
  int           latency_max       = -1;
  int           latency_min       = 1000;
  longint       workload_first    = -1;
  longint       workload_last     = 0;
  int           workload_blocks   = 0;

  // Memory reads, from the read counters of the register file models
  int unsigned  reads_settled [fme_tb_memories::MEMORIES] = '{default: 0};
  int unsigned  reads_base    [fme_tb_memories::MEMORIES] = '{default: 0};
  int unsigned  block_reads   [fme_tb_memories::MEMORIES] = '{default: 0};
  int           reads_checked     = 0;

  initial begin
    foreach (phase_cover[i, j, k])
      phase_cover[i][j][k] = 0;
    foreach (tie_cover[i, j])
      tie_cover[i][j] = 0;
    cap_cover    = '{0, 0, 0};
    offset_cover = '{0, 0, 0, 0};
    vector_cover = '{0, 0, 0, 0};
  end

  // ------------------------------------------------------------------
  // Framing of accepted beats
  // ------------------------------------------------------------------

  function automatic void window_beat(logic [63:0] data, logic last);
    Packet done;
    win_beats++;
    if (win_drop) begin
      if (last)
        win_drop = 0;
      return;
    end
    for (int j = 0; j < 6; j++)
      win_packet.sample[win_count / 4][6 * (win_count % 4) + j] = int'(data[10 * j +: 10]);
    if (last || win_count == 95) begin
      done = win_packet;
      done.error = !(last && win_count == 95);
      done.end_cycle = cycle;
      if (!last)
        win_drop = 1;
      if (done.error) begin
        win_errors_seen++;
        sticky_expect[0] = 1;
      end
      win_packets++;
      win_done.push_back(done);
      win_packet = new();
      win_count = 0;
    end else begin
      win_count++;
    end
  endfunction

  function automatic void source_beat(logic [39:0] data, logic last);
    Packet done;
    src_beats++;
    if (src_drop) begin
      if (last)
        src_drop = 0;
      return;
    end
    for (int j = 0; j < 4; j++)
      src_packet.sample[src_count / 4][4 * (src_count % 4) + j] = int'(data[10 * j +: 10]);
    if (last || src_count == 63) begin
      done = src_packet;
      done.error = !(last && src_count == 63);
      done.end_cycle = cycle;
      if (!last)
        src_drop = 1;
      if (done.error) begin
        src_errors_seen++;
        sticky_expect[1] = 1;
      end
      src_packets++;
      src_done.push_back(done);
      src_packet = new();
      src_count = 0;
    end else begin
      src_count++;
    end
  endfunction

  // Pair the n-th window, source and descriptor
  function automatic void pair_inputs();
    Block         b;
    Expect        e;
    Packet        w;
    Packet        s;
    desc_record_t d;
    file_record_t f;
    while (win_done.size() != 0 && src_done.size() != 0 && desc_done.size() != 0) begin
      w = win_done.pop_front();
      s = src_done.pop_front();
      d = desc_done.pop_front();
      b = new();
      b.desc = d.desc;
      b.window = w.sample;
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          b.source[r][c] = s.sample[r][c];
      b.win_error = w.error;
      b.src_error = s.error;
      e = new(b);
      e.ready_cycle = w.end_cycle;
      if (s.end_cycle > e.ready_cycle)
        e.ready_cycle = s.end_cycle;
      if (d.cycle > e.ready_cycle)
        e.ready_cycle = d.cycle;
      if (expect_queue.size() == 0)
        last_result_cycle = cycle;
      if (file_queue.size() != 0) begin
        f = file_queue.pop_front();
        e.has_file = 1;
        e.file_result = f.result;
        e.file_figures = f.figures;
      end
      expect_queue.push_back(e);
    end
  endfunction

  function automatic void clear_core_state();
    win_packet = new();
    win_count = 0;
    win_drop = 0;
    src_packet = new();
    src_count = 0;
    src_drop = 0;
    win_done.delete();
    src_done.delete();
    desc_done.delete();
    expect_queue.delete();
    previous_valid = 0;
    sticky_expect = 3'b000;
  endfunction

  // ------------------------------------------------------------------
  // Table version checks
  // ------------------------------------------------------------------

  localparam real REACH_NS = 35.0;

  // Whether a block that started at start_time may use version u
  function automatic bit version_allowed(int u, real start_time);
    for (int v = 1; v <= u && v < versions.size(); v++)
      if (write_start[v] > start_time + 2.0 * clk_period)
        return 0;
    for (int v = u + 1; v < versions.size(); v++)
      if (!write_void[v] && !write_abandoned[v] && write_start[v] < start_time - REACH_NS)
        return 0;
    return 1;
  endfunction

  // Extra idle cycles at the boundary before a block, from table writes
  function automatic void write_extra(real boundary, output bit must, output bit may);
    must = 0;
    may  = 0;
    for (int v = 1; v < versions.size(); v++) begin
      if (write_void[v])
        continue;
      if (!write_abandoned[v] && write_start[v] > previous_start + 2.0 * clk_period
          && write_start[v] < boundary - REACH_NS)
        must = 1;
      else if (write_start[v] > previous_start - REACH_NS && write_start[v] < boundary + 2.0 * clk_period)
        may = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Result check
  // ------------------------------------------------------------------

  function automatic void check_result(logic [63:0] data);
    Expect       e;
    SearchResult outcome;
    SearchResult best;
    real         start_time;
    int          chosen;
    int          measured;
    int          expected_period;
    int          latency;
    bit          must;
    bit          may;

    results++;
    last_result_cycle = cycle;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result %h with no block to match", data));
      return;
    end
    e = expect_queue.pop_front();

    // Find the table version the block was costed with
    chosen = -1;
    best = null;
    for (int u = version_used; u < versions.size() && chosen < 0; u++) begin
      outcome = e.outcome(u, versions[u]);
      if (!version_allowed(u, appear_time - (outcome.period - 1) * clk_period))
        continue;
      best = outcome;
      if (outcome.result == data)
        chosen = u;
    end
    if (best == null)
      best = e.outcome(versions.size() - 1, versions[versions.size() - 1]);
    start_time = appear_time - (best.period - 1) * clk_period;
    if (chosen < 0) begin
      // Two format strings, because a concatenated one is read as a number
      // by Verilator
      fail({$sformatf("result %0d tag %0d: got %h (mv %0d,%0d cost %0d err %0d), ", results, e.block.tag(), data,
                      $signed(data[15:0]), $signed(data[31:16]), data[54:32], data[63]),
            $sformatf("expected %h (mv %0d,%0d cost %0d err %0d)", best.result, $signed(best.result[15:0]),
                      $signed(best.result[31:16]), best.result[54:32], best.result[63])});
    end else begin
      version_used = chosen;
    end
    outcome = best;
    check_reads(e.block.tag(), outcome);

    // Case file agreement
    if (e.has_file) begin
      if (data != e.file_result)
        fail($sformatf("result %0d: got %h, case file %h", results, data, e.file_result));
      if (outcome.result != e.file_result)
        fail($sformatf("result %0d: bench model %h disagrees with case file %h", results, outcome.result,
                       e.file_result));
      if (!outcome.malformed && (outcome.sum_p != int'(e.file_figures[31:16])
          || outcome.batches != int'(e.file_figures[39:32]) || outcome.empty != int'(e.file_figures[47:40])
          || outcome.candidates != int'(e.file_figures[55:48])))
        fail($sformatf("result %0d: bench model sum(P) %0d B %0d E %0d candidates %0d, case file %0d %0d %0d %0d",
                       results, outcome.sum_p, outcome.batches, outcome.empty, outcome.candidates,
                       e.file_figures[31:16], e.file_figures[39:32], e.file_figures[47:40], e.file_figures[55:48]));
      if (outcome.period != int'(e.file_figures[15:0]))
        fail($sformatf("result %0d: bench model period %0d, case file %0d", results, outcome.period,
                       e.file_figures[15:0]));
    end

    // Table writes must wait for the block in progress
    for (int v = 1; v < versions.size(); v++)
      if (!write_void[v] && !write_abandoned[v] && write_start[v] > start_time + 2.0 * clk_period
          && write_start[v] < appear_time && write_done[v] > 0.0 && write_done[v] < appear_time)
        fail($sformatf("result %0d: table write %0d completed at %0.1f ns, before the block in progress ended",
                       results, v, write_done[v]));

    // Block period between consecutive result rises
    if (period_checks && previous_valid && previous_taken < appear_cycle - 1
        && e.ready_cycle + READY_MARGIN <= previous_appear) begin
      measured = int'(appear_cycle - previous_appear);
      write_extra(previous_time, must, may);
      expected_period = outcome.period + (must ? 1 : 0);
      if (measured != expected_period && !(may && !must && measured == expected_period + 1))
        fail($sformatf("result %0d tag %0d: block period %0d cycles, expected %0d (sum P %0d, B %0d, E %0d)", results,
                       e.block.tag(), measured, expected_period, outcome.sum_p, outcome.batches, outcome.empty));
      period_checked++;
      if (must)
        write_waits++;
      if (e.has_file) begin
        if (!outcome.malformed && e.file_figures[39:32] != 0) begin
          latency = (measured - int'(e.file_figures[31:16]) - int'(e.file_figures[47:40]));
          if (latency % int'(e.file_figures[39:32]) != 0)
            fail($sformatf("result %0d: period %0d leaves a fractional latency", results, measured));
          latency = latency / int'(e.file_figures[39:32]) + 2;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
      end
    end else if (previous_valid) begin
      period_skipped++;
      if (appear_cycle - previous_appear < outcome.period)
        fail($sformatf("result %0d tag %0d: block period %0d cycles, shorter than %0d", results, e.block.tag(),
                       appear_cycle - previous_appear, outcome.period));
    end
    if (workload_first < 0)
      workload_first = appear_cycle;
    workload_last = appear_cycle;
    workload_blocks++;

    previous_valid  = 1;
    previous_appear = appear_cycle;
    previous_time   = appear_time;
    previous_start  = start_time;

    // Coverage
    if (outcome.malformed) begin
      malformed_seen++;
      if (e.block.malformed_desc())
        sticky_expect[2] = 1;
    end
    foreach (phase_cover[i, j, k])
      phase_cover[i][j][k] += outcome.phase_seen[i][j][k];
    foreach (tie_cover[i, j])
      tie_cover[i][j] |= outcome.tie_seen[i][j];
    for (int i = 0; i < 3; i++)
      cap_cover[i] += outcome.caps[i];
    for (int i = 0; i < 4; i++) begin
      offset_cover[i] += outcome.offset_skips[i];
      vector_cover[i] += outcome.vector_skips[i];
    end
    visited_cover += outcome.visited_skips;
    empty_cover   += outcome.empty;
    plus8_cover   += outcome.plus8;
    hrow_cover    += outcome.hrow_passes;
    if (outcome.plus8 != 0)
      overlap_beats += win_beats - beats_at_appear;
    beats_at_appear = win_beats;
  endfunction

  // ------------------------------------------------------------------
  // Monitor process
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    desc_record_t record;
    bit           appear;

    cycle = cycle + 1;

    // Reset edges: ready and valid outputs must be low from the fourth
    // edge of a reset until the third edge after it ends.
    if (!rst_n) begin
      if (rst_n_seen)
        clear_partial();
      reset_edges++;
      release_edges = 0;
      win_rise_edges = -1;
      src_rise_edges = -1;
      desc_rise_edges = -1;
      if (reset_edges >= 4 && (s_win_tready || s_src_tready || desc_ready || res_valid))
        fail($sformatf("ready or valid high at edge %0d of a core reset (win %b src %b desc %b res %b)", reset_edges,
                       s_win_tready, s_src_tready, desc_ready, res_valid));
    end else begin
      if (!rst_n_seen) begin
        reset_length = reset_edges;
        clear_core_state();
      end
      reset_edges = 0;
      release_edges++;
      if (reset_length >= 3 && release_edges <= 3 && (s_win_tready || s_src_tready || desc_ready || res_valid))
        fail($sformatf("ready or valid high at edge %0d after a core reset", release_edges));
      if (win_rise_edges < 0 && s_win_tready)
        win_rise_edges = release_edges;
      if (src_rise_edges < 0 && s_src_tready)
        src_rise_edges = release_edges;
      if (desc_rise_edges < 0 && desc_ready)
        desc_rise_edges = release_edges;
    end
    rst_n_seen = rst_n;

    // Transfers on the first edges of a reset are taken and then lost
    if (!rst_n && checking && ((s_win_tvalid && s_win_tready) || (s_src_tvalid && s_src_tready)
        || (desc_valid && desc_ready)))
      lost_transfers++;

    // Inputs, counted only while the core is out of reset
    if (rst_n && checking) begin
      if (s_win_tvalid && s_win_tready)
        window_beat(s_win_tdata, s_win_tlast);
      if (s_src_tvalid && s_src_tready)
        source_beat(s_src_tdata, s_src_tlast);
      if (desc_valid && desc_ready) begin
        record.desc = desc_data;
        record.cycle = cycle;
        desc_done.push_back(record);
        descs_taken++;
      end
      pair_inputs();
    end

    // Results, including those taken on the first edges of a reset
    if (checking) begin
      if (res_valid_seen && !res_ready_seen && rst_n && release_edges > 8 && reset_edges == 0) begin
        if (!res_valid)
          fail("res_valid fell before the result was taken");
        else if (res_data != res_data_seen)
          fail($sformatf("res_data changed from %h to %h while waiting", res_data_seen, res_data));
      end
      appear = res_valid && (!res_valid_seen || res_taken_seen);
      if (appear) begin
        appear_cycle = cycle;
        appear_time  = $realtime;
        foreach (block_reads[m])
          block_reads[m] = reads_settled[m] - reads_base[m];
        reads_base = reads_settled;
      end
      if (res_valid && res_ready) begin
        check_result(res_data);
        previous_taken = cycle;
      end
      if (expect_queue.size() != 0 && cycle - last_result_cycle > 60000 && rst_n) begin
        fail("no result for 60000 cycles");
        last_result_cycle = cycle;
      end
    end
    res_taken_seen = res_valid && res_ready;
    res_valid_seen = res_valid;
    res_ready_seen = res_ready;
    res_data_seen  = res_data;
  end

  // ------------------------------------------------------------------
  // Memory reads
  // ------------------------------------------------------------------

  // Counts are taken at the falling edge, when the reads of the rising
  // edge have been counted. The logic behind the ports is reset on the
  // fourth clk edge of a core reset (three synchronizer flops, then the
  // reset itself), so reads up to that edge belong to the block that the
  // reset aborts and are dropped.
  always @(negedge clk) begin
    reads_settled = fme_tb_memories::memory_reads;
    if (!rst_n && reset_edges == 4)
      reads_base = reads_settled;
  end

  // Reads between the appearance of the previous result (or a core reset)
  // and this one, so reads in idle cycles count against the next block
  function automatic void check_reads(int tag, SearchResult outcome);
    int expected;
    for (int m = 0; m < fme_tb_memories::MEMORIES; m++) begin
      if (outcome.malformed)
        expected = 0;
      else if (m < fme_tb_memories::S)
        expected = outcome.window_reads;
      else if (m == fme_tb_memories::S)
        expected = outcome.source_reads;
      else
        expected = outcome.hrow_reads[m - fme_tb_memories::H0];
      if (int'(block_reads[m]) != expected)
        fail($sformatf("result %0d tag %0d: %0d reads of %s, expected %0d", results, tag, block_reads[m],
                       fme_tb_memories::memory_name(m), expected));
    end
    reads_checked++;
  endfunction

  // Every model must have found its memory, and no memory may be read
  // after the last result unless a block is still waiting
  function automatic void check_reads_at_end();
    bit    waiting;
    string idle;
    for (int m = 0; m < fme_tb_memories::MEMORIES; m++)
      if (fme_tb_memories::models_of(m) != 1)
        fail($sformatf("%0d register file models found memory %s", fme_tb_memories::models_of(m),
                       fme_tb_memories::memory_name(m)));
    if (fme_tb_memories::models_of(-1) != 0)
      fail($sformatf("%0d register file models did not find their memory", fme_tb_memories::models_of(-1)));
    if (results != 0 && reads_checked == 0)
      fail("no block had its memory reads checked");
    waiting = expect_queue.size() != 0 || !rst_n;
    idle = "not checked, a block was waiting";
    if (!waiting) begin
      for (int m = 0; m < fme_tb_memories::MEMORIES; m++)
        if (reads_settled[m] != reads_base[m])
          fail($sformatf("%0d reads of %s after the last result or core reset", reads_settled[m] - reads_base[m],
                         fme_tb_memories::memory_name(m)));
      idle = "checked";
    end
    $display("%s: memory reads checked for %0d blocks, idle reads %s", test_name, reads_checked, idle);
  endfunction

  function automatic void clear_partial();
    win_packet = new();
    win_count = 0;
    win_drop = 0;
    src_packet = new();
    src_count = 0;
    src_drop = 0;
  endfunction

  // ==================================================================
  // APB side
  // ==================================================================

  int  preset_edges = 0;
  int  last_waits   = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges++;
      if (preset_edges >= 4 && apb_pready)
        fail("PREADY high during an APB reset");
    end else begin
      preset_edges = 0;
    end
  end

  function automatic bit is_table(int address);
    return address >= 0 && address <= 'h100 && (address & 3) == 0;
  endfunction

  function automatic bit is_mapped(int address);
    return address >= 0 && address <= 'h104 && (address & 3) == 0;
  endfunction

  // One APB transfer, started on the next pclk edge. An APB reset
  // abandons it with done left negative.
  task automatic apb_access(input bit write, input int address, input int data, output int read_data,
                            output bit error, output real started, output real done, input int version = -1);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= 12'(address);
    apb_pwdata  <= data;
    started = $realtime;
    if (version >= 0)
      write_start[version] = started;
    done = -1.0;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel    <= 0;
        apb_penable <= 0;
        return;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 5000) begin
        fail($sformatf("APB %s of %03h: no PREADY after %0d cycles", write ? "write" : "read", address, waits));
        apb_psel    <= 0;
        apb_penable <= 0;
        return;
      end
    end
    read_data  = apb_prdata;
    error      = apb_pslverr;
    done       = $realtime;
    last_waits = waits;
    apb_psel    <= 0;
    apb_penable <= 0;
    if (!is_mapped(address) && waits > 1)
      fail($sformatf("APB access to unmapped %03h waited %0d cycles", address, waits));
  endtask

  // Write, tracking table versions and the sticky bits
  task automatic apb_write_status(input int address, input int data, output bit error, output bit completed);
    int  version;
    int  unused;
    real started;
    real done;
    RateTables next;
    version = -1;
    if (is_table(address)) begin
      next = versions[versions.size() - 1].copy();
      next.write(address, data);
      version = versions.size();
      versions.push_back(next);
      write_start.push_back($realtime + PCLK_PERIOD);
      write_done.push_back(-1.0);
      write_void.push_back(0);
      write_abandoned.push_back(0);
    end
    apb_access(1, address, data, unused, error, started, done, version);
    completed = done > 0.0;
    if (version >= 0) begin
      write_done[version] = done;
      if (!completed) begin
        write_abandoned[version] = 1;
        unsure_address = address;
        unsure_value   = versions[version - 1].read(address);
      end else if (error) begin
        write_void[version] = 1;
        versions[version] = versions[version - 1].copy();
      end else if (address == unsure_address) begin
        unsure_address = -1;
      end
    end
    if (completed && !error && address == 'h104)
      sticky_expect = sticky_expect & ~data[2:0];
  endtask

  task automatic apb_write(input int address, input int data);
    bit error;
    bit completed;
    apb_write_status(address, data, error, completed);
    if (completed && error != !is_mapped(address))
      fail($sformatf("APB write of %03h: PSLVERR %0d", address, error));
  endtask

  task automatic apb_read(input int address, output int data, output bit error);
    real started;
    real done;
    apb_access(0, address, 0, data, error, started, done);
  endtask

  // Read a register and compare it with the expected state
  task automatic apb_check(input int address, input bit busy_expect = 0);
    int data;
    bit error;
    int expect_value;
    apb_read(address, data, error);
    if (error != !is_mapped(address)) begin
      fail($sformatf("APB read of %03h: PSLVERR %0d", address, error));
      return;
    end
    if (!is_mapped(address))
      return;
    if (address == 'h104)
      expect_value = {23'd0, busy_expect, 5'd0, sticky_expect};
    else
      expect_value = versions[versions.size() - 1].read(address);
    if (data != expect_value && !(address == unsure_address && data == unsure_value))
      fail($sformatf("APB read of %03h: %08h, expected %08h", address, data, expect_value));
  endtask

  task automatic write_tables(RateTables t);
    for (int i = 0; i < 32; i++)
      apb_write(4 * i, t.row[i]);
    for (int i = 0; i < 32; i++)
      apb_write('h80 + 4 * i, t.col[i]);
    apb_write('h100, t.lambda_default);
  endtask

  task automatic read_all_registers(input bit busy_expect = 0);
    for (int address = 0; address <= 'h104; address += 4)
      apb_check(address, busy_expect);
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  task automatic reset_both();
    rst_n   = 0;
    presetn = 0;
    repeat (8) @(posedge clk);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    checking = 1;
    repeat (3) @(posedge pclk);
  endtask

  // Core reset of low_cycles clk cycles, changed away from the clock
  // edge. The inputs are flushed on the last edge of the reset and the
  // restart blocks queued, so that the producers restart at a block
  // boundary with valid high in the first cycle after the reset.
  task automatic core_reset(input int low_cycles, input Block restart [$], input bit flush = 1);
    @(negedge clk);
    #(clk_period / 8.0);
    rst_n = 0;
    repeat (low_cycles - 1) @(posedge clk);
    @(negedge clk);
    inputs_flush = flush;
    @(posedge clk);
    @(negedge clk);
    inputs_flush = 0;
    foreach (restart[i])
      send_block(restart[i]);
    #(clk_period / 8.0);
    rst_n = 1;
  endtask

  task automatic apb_reset(input int low_cycles);
    @(negedge pclk);
    presetn = 0;
    repeat (low_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
  endtask

  // ==================================================================
  // Blocks
  // ==================================================================

  function automatic logic [64:0] window_beat_of(Block b, int n);
    logic [64:0] beat;
    beat = '0;
    for (int j = 0; j < 6; j++)
      beat[10 * j +: 10] = 10'(b.window[n / 4][6 * (n % 4) + j]);
    beat[63:60] = 4'(rnd(0, 15));
    return beat;
  endfunction

  function automatic logic [40:0] source_beat_of(Block b, int n);
    logic [40:0] beat;
    beat = '0;
    for (int j = 0; j < 4; j++)
      beat[10 * j +: 10] = 10'(b.source[n / 4][4 * (n % 4) + j]);
    return beat;
  endfunction

  // Window of count beats with tlast on beat last_at (none if negative)
  function automatic void send_window(Block b, int count, int last_at);
    logic [64:0] beat;
    for (int n = 0; n < count; n++) begin
      beat = window_beat_of(b, n % 96);
      beat[64] = (n == last_at);
      win_queue.push_back(beat);
    end
  endfunction

  function automatic void send_source(Block b, int count, int last_at);
    logic [40:0] beat;
    for (int n = 0; n < count; n++) begin
      beat = source_beat_of(b, n % 64);
      beat[40] = (n == last_at);
      src_queue.push_back(beat);
    end
  endfunction

  function automatic void send_block(Block b);
    send_window(b, 96, 95);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
  endfunction

  task automatic wait_results(int count);
    while (results < count)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic RateTables current_tables();
    return versions[versions.size() - 1];
  endfunction

  // A table write that changes the result of every block given
  function automatic bit pick_write(Block blocks [$], RateTables base, bit lambda_only, output int address,
                                    output int value);
    RateTables   trial;
    SearchResult old_outcome;
    SearchResult new_outcome;
    bit          changes;
    int          col;
    int          row;
    for (int attempt = 0; attempt < 300; attempt++) begin
      if (lambda_only) begin
        address = 'h100;
        value = rnd(0, 4000);
      end else begin
        old_outcome = search(blocks[0], base);
        col = int'($signed(old_outcome.result[15:0]));
        row = int'($signed(old_outcome.result[31:16]));
        case (rnd(0, 3))
          0: address = 4 * rate_index(magnitude(row - blocks[0].p0_row()));
          1: address = 'h80 + 4 * rate_index(magnitude(col - blocks[0].p0_col()));
          2: address = 4 * rate_index(magnitude(row - blocks[0].p1_row()));
          default: address = 'h80 + 4 * rate_index(magnitude(col - blocks[0].p1_col()));
        endcase
        value = rnd(0, 255);
      end
      trial = base.copy();
      trial.write(address, value);
      changes = 1;
      foreach (blocks[i]) begin
        old_outcome = search(blocks[i], base);
        new_outcome = search(blocks[i], trial);
        if (old_outcome.result == new_outcome.result)
          changes = 0;
      end
      if (changes)
        return 1;
    end
    return 0;
  endfunction

  function automatic int count_missing_phases();
    int missing = 0;
    foreach (phase_cover[i, j, k])
      if (phase_cover[i][j][k] == 0)
        missing++;
    return missing;
  endfunction

  // ==================================================================
  // Test: filters
  // ==================================================================

  task automatic test_filters();
    RateTables   tables;
    Block        chosen [$];
    Block        candidate;
    Block        best;
    SearchResult outcome;
    int          planned [2][3][8];
    int          gain;
    int          best_gain;
    int          missing;

    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Pick blocks until every set and phase is costed in both directions
    foreach (planned[i, j, k])
      planned[i][j][k] = 0;
    for (int slot = 0; slot < 14; slot++) begin
      missing = 0;
      foreach (planned[i, j, k])
        if (planned[i][j][k] == 0)
          missing++;
      if (missing == 0)
        break;
      best = null;
      best_gain = -1;
      for (int trial = 0; trial < 12; trial++) begin
        candidate = gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8));
        outcome = search(candidate, tables);
        gain = 0;
        foreach (planned[i, j, k])
          if (planned[i][j][k] == 0 && outcome.phase_seen[i][j][k] != 0)
            gain++;
        if (gain > best_gain) begin
          best = candidate;
          best_gain = gain;
        end
      end
      outcome = search(best, tables);
      foreach (planned[i, j, k])
        planned[i][j][k] += outcome.phase_seen[i][j][k];
      chosen.push_back(best);
    end

    foreach (chosen[i])
      send_block(chosen[i]);
    wait_results(chosen.size());

    foreach (phase_cover[i, j, k])
      if (phase_cover[i][j][k] == 0)
        fail($sformatf("%s set %0d phase %0d was never costed", (i == 0) ? "horizontal" : "vertical", j, 2 * k));
    if (period_checked < chosen.size() - 1)
      fail($sformatf("only %0d of %0d block periods checked", period_checked, chosen.size() - 1));
    $display("filters: %0d blocks, %0d periods checked, %0d phase pairs missing", chosen.size(), period_checked,
             count_missing_phases());
  endtask

  // ==================================================================
  // Test: search
  // ==================================================================

  function automatic int search_gain(SearchResult outcome, bit tie_goal [5][5], int cap_goal [3], int visited_goal,
                                     int empty_goal);
    int gain = 0;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        if (!tie_goal[i][j] && outcome.tie_seen[i][j])
          gain++;
    for (int i = 0; i < 3; i++)
      if (cap_goal[i] == 0 && outcome.caps[i] != 0)
        gain++;
    if (visited_goal == 0 && outcome.visited_skips != 0)
      gain++;
    if (empty_goal == 0 && outcome.empty != 0)
      gain++;
    return gain;
  endfunction

  task automatic test_search();
    RateTables   tables;
    Block        pool [$];
    Block        chosen [$];
    SearchResult outcomes [$];
    SearchResult outcome;
    bit          tie_goal [5][5];
    int          cap_goal [3];
    int          visited_goal;
    int          empty_goal;
    int          gain;
    int          best;
    int          best_gain;
    string       names [5];
    int unsigned valley_seeds [3];

    names = '{"center", "up", "left", "right", "down"};
    valley_seeds = '{356355, 221732, 293003};

    // Stepped tables, so that many rates tie
    tables = new();
    for (int i = 0; i < 32; i++) begin
      tables.row[i] = 6 * ((i + 1) / 2);
      tables.col[i] = 6 * (i / 2);
    end
    tables.lambda_default = 256;
    reset_both();
    write_tables(tables);

    // Pool of rate-driven blocks
    for (int i = 0; i < 150; i++) begin
      pool.push_back(gen.flat_block());
      outcomes.push_back(search(pool[i], tables));
    end

    foreach (tie_goal[i, j])
      tie_goal[i][j] = 0;
    cap_goal = '{0, 0, 0};
    visited_goal = 0;
    empty_goal = 0;
    for (int slot = 0; slot < 12; slot++) begin
      best = -1;
      best_gain = 0;
      foreach (pool[i]) begin
        gain = search_gain(outcomes[i], tie_goal, cap_goal, visited_goal, empty_goal);
        if (gain > best_gain) begin
          best = i;
          best_gain = gain;
        end
      end
      if (best < 0)
        break;
      outcome = outcomes[best];
      foreach (tie_goal[i, j])
        tie_goal[i][j] |= outcome.tie_seen[i][j];
      for (int i = 0; i < 3; i++)
        cap_goal[i] += outcome.caps[i];
      visited_goal += outcome.visited_skips;
      empty_goal += outcome.empty;
      chosen.push_back(pool[best]);
      pool.delete(best);
      outcomes.delete(best);
    end

    // Valley windows from seeds that reach the cap at steps 2 and 1
    foreach (valley_seeds[i]) begin
      gen.seed(valley_seeds[i]);
      chosen.insert(2 * i + 1, gen.valley_block());
    end

    foreach (chosen[i])
      send_block(chosen[i]);
    wait_results(chosen.size());

    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        if (!tie_cover[i][j])
          fail($sformatf("no tie between %s and %s was decided", names[i], names[j]));
    for (int i = 0; i < 3; i++)
      if (cap_cover[i] == 0)
        fail($sformatf("the three-move cap was never reached at step %0d", 4 >> i));
    if (visited_cover == 0)
      fail("no visited position was skipped");
    if (period_checked < chosen.size() - 1)
      fail($sformatf("only %0d of %0d block periods checked", period_checked, chosen.size() - 1));
    $display("search: %0d blocks, caps %0d/%0d/%0d, %0d visited skips, %0d empty batches, %0d periods checked",
             chosen.size(), cap_cover[0], cap_cover[1], cap_cover[2], visited_cover, empty_cover, period_checked);
  endtask

  // ==================================================================
  // Test: edges
  // ==================================================================

  // Sign of sample (r, c) in the basis pattern of its sub-block. Sub-block
  // k holds pattern (k / 4, k % 4), with its sign alternating over k.
  function automatic int hadamard_sign(int r, int c, int flip);
    int k;
    int parity;
    k = 4 * (r / 4) + c / 4;
    parity = $countones((k / 4) & (r % 4)) + $countones((k % 4) & (c % 4)) + k + flip;
    return (parity % 2 == 0) ? 1 : -1;
  endfunction

  task automatic test_edges();
    RateTables tables;
    Block      blocks [$];
    Block      b;
    int        targets [8][2];
    string     names [4];
    int        dx;
    int        dy;
    int        filt_x;
    int        filt_y;

    names = '{"up", "left", "right", "down"};
    targets = '{'{8, 0}, '{-8, 0}, '{0, 8}, '{0, -8}, '{8, 8}, '{-8, -8}, '{8, -8}, '{-8, 8}};
    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Sources one sample off in every direction
    foreach (targets[i])
      blocks.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), targets[i][0], targets[i][1], 1, rnd(0, 30)));

    // Range edge of the AV1 vector, well formed, chosen so that the search
    // meets an empty batch in the corner
    for (int attempt = 0; attempt < 40; attempt++) begin
      dx = rnd(5, 8);
      dy = rnd(-8, -5);
      filt_x = rnd(0, 2);
      filt_y = rnd(0, 2);
      b = gen.target_block(filt_x, filt_y, dx, dy, 1, 20);
      gen.set_vectors(b, 16376, -16376, 16376, -16376, 16383, -16383);
      if (search(b, tables).empty != 0)
        break;
    end
    blocks.push_back(b);
    b = gen.target_block(rnd(0, 2), rnd(0, 2), -8, 8, 1, 20);
    gen.set_vectors(b, -16376, 16376, -16383, 16383, -16376, 16376);
    blocks.push_back(b);

    // Malformed descriptors
    b = gen.target_block(0, 0, 1, 1);
    gen.set_vectors(b, 32760, 0, 32760, 0, 32760, 0);
    blocks.push_back(b);
    b = gen.target_block(1, 1, 1, 1);
    gen.set_vectors(b, 8 * 100 + 4, 8 * 20, 800, 160, 800, 160);
    blocks.push_back(b);
    b = gen.target_block(1, 1, 1, 1);
    b.desc[97:96] = 2'd3;
    blocks.push_back(b);
    b = gen.target_block(2, 2, 1, 1);
    b.desc[99:98] = 2'd3;
    blocks.push_back(b);
    b = gen.target_block(0, 1, 1, 1);
    gen.set_vectors(b, 800, 800, 800, 800, 800, 16384);
    blocks.push_back(b);
    b = gen.target_block(2, 0, 1, 1);
    gen.set_vectors(b, -800, 800, -16384, 800, -800, 800);
    blocks.push_back(b);

    // Well formed again
    blocks.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), 3, -5));
    blocks.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), -7, 2));

    // Saturated residuals: every Hadamard coefficient at its largest
    for (int level = 0; level < 2; level++) begin
      b = gen.target_block(rnd(0, 2), rnd(0, 2), 0, 0);
      foreach (b.window[y, x])
        b.window[y][x] = (level == 0) ? 0 : 1023;
      foreach (b.source[r, c])
        b.source[r][c] = (level == 0) ? 1023 : 0;
      b.clear_cache();
      blocks.push_back(b);
    end

    // Binary noise, so that the sharp kernels overshoot and clip, and a
    // source unrelated to the window
    b = gen.target_block(2, 2, 0, 0);
    foreach (b.window[y, x])
      b.window[y][x] = (rnd(0, 1) != 0) ? 1023 : 0;
    gen.set_source(b, rnd(-8, 8), rnd(-8, 8), 3);
    blocks.push_back(b);
    b = gen.target_block(rnd(0, 2), rnd(0, 2), 0, 0);
    foreach (b.source[r, c])
      b.source[r][c] = rnd(0, 1023);
    b.clear_cache();
    blocks.push_back(b);

    // One Hadamard basis pattern in each 4x4 sub-block of a flat window, of
    // amplitude 187, so that every coefficient position holds 2992 in one
    // block and -2992 in the other
    for (int sign = 0; sign < 2; sign++) begin
      b = gen.target_block(rnd(0, 2), rnd(0, 2), 0, 0);
      foreach (b.window[y, x])
        b.window[y][x] = 512;
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          b.source[r][c] = 512 + 187 * hadamard_sign(r, c, sign);
      b.clear_cache();
      blocks.push_back(b);
    end

    // Predictors at the far corner and the largest lambda: rate index 31
    // and the widest rate term
    b = gen.target_block(rnd(0, 2), rnd(0, 2), 5, -3, 2, 65535);
    gen.set_vectors(b, 16376, -16376, -16383, 16383, -16376, 16376);
    b.desc[116] = 0;
    blocks.push_back(b);
    b = gen.target_block(rnd(0, 2), rnd(0, 2), -2, 6, 2, 65535);
    gen.set_vectors(b, -16376, 16376, 16383, -16383, 16376, -16376);
    b.desc[116] = 0;
    blocks.push_back(b);

    foreach (blocks[i])
      send_block(blocks[i]);
    wait_results(blocks.size());

    for (int i = 0; i < 4; i++) begin
      if (offset_cover[i] == 0)
        fail($sformatf("no %s neighbor was skipped for its offset", names[i]));
      if (vector_cover[i] == 0)
        fail($sformatf("no %s neighbor was skipped for its vector", names[i]));
    end
    if (empty_cover == 0)
      fail("no empty batch was met");
    if (malformed_seen != 6)
      fail($sformatf("%0d malformed blocks seen, expected 6", malformed_seen));

    // Sticky bit of the malformed descriptors, then cleared
    wait_cycles(20);
    apb_check('h104);
    apb_write('h104, 'h4);
    apb_check('h104);
    $display("edges: %0d blocks, %0d periods checked", blocks.size(), period_checked);
  endtask

  // ==================================================================
  // Test: reuse
  // ==================================================================

  task automatic test_reuse();
    RateTables   tables;
    Block        blocks [$];
    Block        b;
    SearchResult outcome;
    int          pairs;
    int          plus8 [6][2];

    plus8 = '{'{8, 2}, '{3, 8}, '{8, 8}, '{8, -5}, '{-6, 8}, '{8, 7}};
    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Center blocks followed by blocks of other windows
    blocks.push_back(gen.target_block(0, 0, 2, 1));
    pairs = 0;
    for (int i = 0; i < 3; i++) begin
      b = gen.center_block(i, 2 - i);
      outcome = search(b, tables);
      if (outcome.result[31:0] != b.desc[31:0] || !(outcome.tag_valid[0] && outcome.tag_dx[0] == 0
          && outcome.tag_first[0] <= 0 && outcome.tag_last[0] >= 15))
        fail("bench: a center block does not leave the tag of (0, 0)");
      blocks.push_back(b);
      blocks.push_back(gen.target_block(i, 2 - i, rnd(-3, 3), rnd(-3, 3)));
      pairs++;
    end
    foreach (blocks[i])
      send_block(blocks[i]);
    wait_results(blocks.size());
    if (period_checked < blocks.size() - 1)
      fail($sformatf("only %0d of %0d block periods checked", period_checked, blocks.size() - 1));

    // +8 offsets while the next window trickles in
    win_gap = 80;
    foreach (plus8[i])
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), plus8[i][0], plus8[i][1], 1, rnd(0, 20)));
    wait_results(blocks.size() + 6);
    win_gap = 0;

    if (plus8_cover < 6)
      fail($sformatf("only %0d candidates with a component of +8", plus8_cover));
    if (overlap_beats < 96)
      fail($sformatf("only %0d window beats arrived during blocks with +8 candidates", overlap_beats));
    if (hrow_cover == 0)
      fail("no H-row pass was issued");
    $display("reuse: %0d blocks, %0d H-row passes, %0d +8 candidates, %0d beats loaded meanwhile, %0d periods checked",
             blocks.size() + 6, hrow_cover, plus8_cover, overlap_beats, period_checked);
  endtask

  // ==================================================================
  // Test: backpressure
  // ==================================================================

  task automatic test_backpressure();
    RateTables tables;
    Block      queued [$];
    int        count;
    longint    taken;

    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Random stalls everywhere
    win_gap = 40;
    src_gap = 55;
    desc_gap = 70;
    res_mode = READY_RANDOM;
    res_percent = 40;
    for (int i = 0; i < 4; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    wait_results(4);

    // Descriptors late, then a consumer that waits for res_valid
    win_gap = 10;
    src_gap = 20;
    desc_gap = 95;
    res_mode = READY_AFTER_VALID;
    for (int i = 0; i < 4; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    wait_results(8);

    // Streams late behind early descriptors, result taken slowly
    win_gap = 90;
    src_gap = 85;
    desc_gap = 0;
    res_mode = READY_RANDOM;
    res_percent = 10;
    for (int i = 0; i < 3; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    wait_results(11);

    // Result held for longer than a block, so that the next load waits
    win_gap = 0;
    src_gap = 0;
    desc_gap = 0;
    res_mode = READY_HELD_LOW;
    for (int i = 0; i < 3; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    while (!res_valid)
      @(posedge clk);
    wait_cycles(6000);
    @(negedge clk);
    res_mode = READY_ALWAYS;
    wait_results(12);
    taken = previous_taken;
    wait_results(13);
    if (appear_cycle != taken + 1)
      fail($sformatf("waiting result appeared %0d cycles after the previous one was taken", appear_cycle - taken));
    wait_results(14);

    // Two descriptors wait for their windows, and no more
    res_mode = READY_ALWAYS;
    queued.delete();
    for (int i = 0; i < 3; i++) begin
      queued.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
      desc_queue.push_back(queued[i].desc);
    end
    count = descs_taken;
    wait_cycles(60);
    if (descs_taken - count != 2 || desc_ready)
      fail($sformatf("%0d descriptors taken ahead of their windows, desc_ready %b", descs_taken - count, desc_ready));
    foreach (queued[i]) begin
      send_window(queued[i], 96, 95);
      send_source(queued[i], 64, 63);
    end
    wait_results(17);

    // Two windows and two sources wait for their descriptors
    queued.delete();
    for (int i = 0; i < 3; i++) begin
      queued.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
      send_window(queued[i], 96, 95);
      send_source(queued[i], 64, 63);
    end
    count = win_beats;
    taken = src_beats;
    wait_cycles(400);
    if (win_beats - count != 192 || src_beats - taken != 128 || s_win_tready || s_src_tready)
      fail($sformatf("%0d window beats and %0d source beats taken ahead of their descriptors", win_beats - count,
                     src_beats - taken));
    foreach (queued[i])
      desc_queue.push_back(queued[i].desc);
    wait_results(20);

    count = results;
    if (count != 20 || descs_taken != 20)
      fail($sformatf("%0d results for %0d descriptors", count, descs_taken));
    $display("backpressure: %0d blocks, %0d periods checked", count, period_checked);
  endtask

  // ==================================================================
  // Test: framing
  // ==================================================================

  task automatic test_framing();
    RateTables tables;
    Block      b;
    Block      restart [$];
    int        target;
    int        results_before;
    int        errors_before;

    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Good, then early tlast on beat 50
    send_block(gen.target_block(0, 0, 2, 3));
    b = gen.target_block(1, 2, 1, 1);
    send_window(b, 51, 50);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    send_block(gen.target_block(2, 1, -3, 1));

    // 97 beats with tlast on the last only
    b = gen.target_block(1, 0, 1, 1);
    send_window(b, 97, 96);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    send_block(gen.target_block(0, 2, 5, -4));

    // 95 beats with tlast on the last
    b = gen.target_block(2, 2, 1, 1);
    send_window(b, 95, 94);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);

    // 95 beats without tlast: the first beat of the next window ends the
    // packet and the rest of that window is dropped
    b = gen.target_block(0, 1, 1, 1);
    send_window(b, 95, -1);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    b = gen.textured_window();
    send_window(b, 96, 95);
    send_block(gen.target_block(1, 1, -6, -2));

    // Source framing errors
    b = gen.target_block(2, 0, 1, 1);
    send_window(b, 96, 95);
    send_source(b, 21, 20);
    desc_queue.push_back(b.desc);
    b = gen.target_block(0, 0, 1, 1);
    send_window(b, 96, 95);
    send_source(b, 65, 64);
    desc_queue.push_back(b.desc);
    send_block(gen.target_block(2, 2, 4, 7));

    // Both streams short in one block
    b = gen.target_block(1, 1, 1, 1);
    send_window(b, 11, 10);
    send_source(b, 31, 30);
    desc_queue.push_back(b.desc);
    send_block(gen.target_block(0, 2, -1, -8));

    wait_results(13);
    if (malformed_seen != 7)
      fail($sformatf("%0d malformed results, expected 7", malformed_seen));
    if (win_errors_seen != 5 || src_errors_seen != 3)
      fail($sformatf("bench framing counted %0d window and %0d source errors", win_errors_seen, src_errors_seen));

    // Sticky bits, cleared one at a time
    wait_cycles(20);
    apb_check('h104);
    apb_write('h104, 'h1);
    apb_check('h104);
    apb_write('h104, 'h2);
    apb_check('h104);

    // Core reset at window beat 40, producers restart at a block boundary
    send_block(gen.target_block(1, 2, 2, 2));
    target = win_beats + 40;
    while (win_beats < target)
      @(posedge clk);
    restart.push_back(gen.target_block(2, 0, -2, 6));
    restart.push_back(gen.target_block(0, 1, 7, 0));
    results_before = results;
    core_reset(6, restart);
    wait_results(results_before + 2);
    wait_cycles(20);
    apb_check('h104);

    // Core reset at window beat 40 with the window then finished: its last
    // beats form a short packet, which pairs with the next source and
    // descriptor
    b = gen.target_block(0, 0, 1, 1);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    while (src_queue.size() != 0 || desc_queue.size() != 0 || s_src_tvalid || desc_valid)
      @(posedge clk);
    send_window(b, 96, 95);
    target = win_beats + 40;
    while (win_beats < target)
      @(posedge clk);
    restart.delete();
    results_before = results;
    errors_before = malformed_seen;
    core_reset(6, restart, 0);
    b = gen.target_block(1, 0, 1, 1);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    send_block(gen.target_block(2, 1, -5, 3));
    wait_results(results_before + 2);
    if (malformed_seen != errors_before + 1)
      fail("the rest of a window sent after a core reset did not end as a short packet");
    wait_cycles(20);
    apb_check('h104);
    $display("framing: %0d results, %0d malformed, %0d periods checked", results, malformed_seen, period_checked);
  endtask

  // ==================================================================
  // Test: tables
  // ==================================================================

  // Difference in the middle of the range that rate index maps from
  function automatic int middle_distance(int index);
    int msb;
    msb = (index - 2) / 2;
    return (1 << msb) + ((index - 2) % 2) * (1 << (msb - 1)) + (1 << (msb - 2));
  endfunction

  task automatic test_tables();
    RateTables   tables;
    RateTables   planned;
    RateTables   lookup;
    SearchResult outcome;
    Block        blocks [$];
    Block        group [$];
    Block        first;
    int          address;
    int          value;
    int          lambda_value;
    int          base;
    int          dx;

    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Writes between blocks
    blocks.push_back(gen.target_block(0, 1, 3, -2, 2, 120));
    blocks.push_back(gen.target_block(2, 1, -1, 5, 2, 120));
    blocks[1].desc[116] = 1;
    send_block(blocks[0]);
    send_block(blocks[1]);
    wait_results(2);
    group = {gen.target_block(1, 0, 2, 2, 2, 200)};
    if (!pick_write(group, current_tables(), 0, address, value))
      fail("bench: no table write changes the block");
    apb_write(address, value);
    send_block(group[0]);
    group[0] = gen.target_block(2, 2, -4, 1, 2, 0);
    group[0].desc[116] = 1;
    if (!pick_write(group, current_tables(), 1, address, lambda_value))
      fail("bench: no LAMBDA_DEFAULT changes the block");
    apb_write('h100, lambda_value);
    send_block(group[0]);
    wait_results(4);

    // Writes during a block: the block in progress keeps the old table
    first = gen.target_block(0, 0, 1, 1, 2, 150);
    blocks = {first, gen.sibling_block(first, 3, -3, 0), gen.sibling_block(first, -2, 4, 1),
              gen.sibling_block(first, 5, 1, 1)};
    group = {blocks[1], blocks[2]};
    if (!pick_write(group, current_tables(), 0, address, value))
      fail("bench: no table write changes both blocks");
    planned = current_tables().copy();
    planned.write(address, value);
    group = {blocks[2], blocks[3]};
    if (!pick_write(group, planned, 1, address, lambda_value))
      fail("bench: no LAMBDA_DEFAULT changes both blocks");
    foreach (blocks[i])
      send_block(blocks[i]);
    base = results;
    wait_results(base + 1);
    wait_cycles(300);
    apb_check('h104, 1);
    if (last_waits > 20)
      fail($sformatf("STATUS read during a block waited %0d pclk cycles", last_waits));
    apb_write('h104, 'h7);
    if (last_waits > 20)
      fail($sformatf("STATUS write during a block waited %0d pclk cycles", last_waits));
    apb_write(address, value);
    wait_results(base + 2);
    wait_cycles(300);
    apb_write('h100, lambda_value);
    wait_results(base + 4);

    // Rate entries from 13 up, each through a predictor at a distance in
    // the middle of its index range. Flat windows leave the rate alone to
    // set the cost.
    base = results;
    for (int index = 13; index < 32; index++) begin
      first = gen.flat_block();
      first.desc[115:100] = 16'd3000;
      gen.set_vectors(first, -16376, -16376, -16376 + middle_distance(index), -16376 + middle_distance(44 - index),
                      -16376 + middle_distance(index), -16376 + middle_distance(44 - index));
      send_block(first);
    end
    wait_results(base + 19);

    // Every per-offset table value of each predictor and axis decides one
    // result. The final centers (dy + 1, dy) meet each offset on both axes
    // away from (0, 0), whose rate is looked up apart. Entries are
    // multiples of 8, so a low bit of a stored value forced high moves the
    // cost of the final center.
    lookup = new();
    for (int i = 0; i < 32; i++) begin
      lookup.row[i] = 8 * i;
      lookup.col[i] = 8 * i;
    end
    lookup.lambda_default = current_tables().lambda_default;
    write_tables(lookup);
    base = results;
    for (int predictor = 0; predictor < 2; predictor++)
      for (int dy = -8; dy <= 8; dy++) begin
        dx = (dy == 8) ? -8 : dy + 1;
        first = gen.lookup_block(predictor, dx, dy);
        outcome = search(first, current_tables());
        if (int'($signed(outcome.result[15:0])) != first.mv_col() + dx
            || int'($signed(outcome.result[31:16])) != first.mv_row() + dy)
          fail($sformatf("bench: lookup block of predictor %0d does not end at (%0d, %0d)", predictor, dx, dy));
        send_block(first);
      end
    wait_results(base + 34);

    wait_cycles(20);
    read_all_registers();
    if (period_checked < 5)
      fail($sformatf("only %0d block periods checked", period_checked));
    if (write_waits < 2)
      fail($sformatf("only %0d blocks checked waiting one cycle for a table write", write_waits));
    $display("tables: %0d blocks, %0d table versions, %0d periods checked, %0d with a write applied first", results,
             versions.size(), period_checked, write_waits);
  endtask

  // ==================================================================
  // Test: apb_reset
  // ==================================================================

  bit background_write_busy = 0;

  task automatic background_write(int address, int value);
    bit error;
    bit completed;
    background_write_busy = 1;
    apb_write_status(address, value, error, completed);
    background_write_busy = 0;
  endtask

  task automatic test_apb_reset();
    RateTables tables;
    Block      blocks [$];
    Block      group [$];
    Block      first;
    int        address;
    int        value;
    int        base;
    int        offsets [5];
    int        period;
    real       boundary;
    int        bad_addresses [6];

    offsets = '{-3, -1, 0, 1, 3};
    bad_addresses = '{'h108, 'hFFC, 'h002, 'h101, 'h0FE, 'h800};
    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // APB reset while a table write waits for the block boundary
    first = gen.target_block(1, 1, 2, -1, 2, 150);
    blocks = {first, gen.sibling_block(first, -3, 2, 0), gen.sibling_block(first, 4, 4, 0)};
    group = {blocks[1], blocks[2]};
    if (!pick_write(group, current_tables(), 0, address, value))
      fail("bench: no table write changes both blocks");
    foreach (blocks[i])
      send_block(blocks[i]);
    base = results;
    wait_results(base + 1);
    wait_cycles(300);
    fork
      background_write(address, value);
    join_none
    #(4.0 * PCLK_PERIOD);
    if (!background_write_busy)
      fail("the table write did not wait for the block boundary");
    apb_reset(4);
    while (background_write_busy)
      @(posedge pclk);
    apb_check('h100);
    apb_write(address, value);
    wait_results(base + 3);

    // LAMBDA_DEFAULT writes at pclk offsets around a block boundary
    blocks.delete();
    for (int i = 0; i < 18; i++) begin
      first = gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-6, 6), rnd(-6, 6), 2, 0);
      gen.set_vectors(first, first.mv_col(), first.mv_row(), first.mv_col() + 48, first.mv_row() - 40,
                  first.mv_col() - 56, first.mv_row() + 32);
      first.desc[116] = 1;
      blocks.push_back(first);
    end
    base = results;
    foreach (blocks[i])
      send_block(blocks[i]);
    value = current_tables().lambda_default;
    foreach (offsets[i]) begin
      wait_results(results + 1);
      if (results - base >= blocks.size()) begin
        fail("bench: ran out of blocks for the boundary writes");
        break;
      end
      period = search(blocks[results - base], current_tables()).period;
      boundary = appear_time + period * clk_period;
      while ($realtime < boundary + (offsets[i] - 1) * PCLK_PERIOD)
        @(posedge pclk);
      value = (value + 700) % 4096;
      apb_write('h100, value);
    end
    wait_results(base + blocks.size());

    // Read-back and unmapped addresses
    wait_cycles(20);
    read_all_registers();
    foreach (bad_addresses[i]) begin
      apb_check(bad_addresses[i]);
      apb_write(bad_addresses[i], 'hFFFF_FFFF);
    end
    read_all_registers();
    apb_write(4 * 7, 'hFFFF_FF5A);
    apb_write('h100, 'hABCD_1234);
    read_all_registers();
    if (period_checked < 10)
      fail($sformatf("only %0d block periods checked", period_checked));
    $display("apb_reset: %0d blocks, %0d table versions, %0d periods checked", results, versions.size(),
             period_checked);
  endtask

  // ==================================================================
  // Test: core_reset
  // ==================================================================

  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  bit  access_busy    = 0;
  int  refused        = 0;
  int  served         = 0;

  task automatic timed_core_reset(input int low_cycles, input Block restart [$]);
    @(negedge clk);
    core_fall_time = $realtime + clk_period / 8.0;
    core_reset(low_cycles, restart);
    core_rise_time = $realtime;
  endtask

  // Outcome of an APB access that met a core reset. An access started
  // before the reset must complete normally. One started more than four
  // pclk cycles into the reset, past the lag of the APB side's view of
  // it, and before its end must get PSLVERR.
  task automatic judge_access(string what, int address, real started, bit error);
    if (started < core_fall_time && error)
      fail($sformatf("%s of %03h started before the core reset got PSLVERR", what, address));
    if (started > core_fall_time + 4.0 * PCLK_PERIOD && started < core_rise_time && !error)
      fail($sformatf("%s of %03h started in the core reset without PSLVERR", what, address));
  endtask

  task automatic reset_access(bit write, int address, int value, bit check_read);
    int  data;
    bit  error;
    real started;
    real done;
    int  version;
    RateTables next;
    access_busy = 1;
    version = -1;
    if (write) begin
      next = current_tables().copy();
      next.write(address, value);
      version = versions.size();
      versions.push_back(next);
      write_start.push_back($realtime + PCLK_PERIOD);
      write_done.push_back(-1.0);
      write_void.push_back(0);
      write_abandoned.push_back(0);
    end
    apb_access(write, address, value, data, error, started, done, version);
    if (done < 0.0)
      fail($sformatf("APB access to %03h abandoned", address));
    if (write) begin
      write_done[version] = done;
      if (error) begin
        write_void[version] = 1;
        versions[version] = versions[version - 1].copy();
      end
    end else if (!error && check_read && data != current_tables().read(address)) begin
      fail($sformatf("APB read of %03h around a core reset: %08h, expected %08h", address, data,
                     current_tables().read(address)));
    end
    judge_access(write ? "write" : "read", address, started, error);
    if (error)
      refused++;
    else
      served++;
    access_busy = 0;
  endtask

  task automatic reset_during_access(bit write, real access_delay, real reset_delay, int low_cycles);
    Block restart [$];
    int   address;
    int   value;
    bit   error;
    int   data;
    real  started;
    real  done;
    address = 4 * rnd(0, 64);
    value = rnd(0, 255);
    restart.push_back(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-4, 4), rnd(-4, 4)));
    @(posedge pclk);
    #1;
    fork
      begin
        #(access_delay);
        reset_access(write, address, value, 1);
      end
      begin
        #(reset_delay);
        timed_core_reset(low_cycles, restart);

        // APB access in the first pclk cycle after the reset
        if (!access_busy)
          reset_access(rnd(0, 1) != 0, 4 * rnd(0, 64), rnd(0, 255), 1);
      end
    join
    repeat (6) @(posedge pclk);
    apb_check(address);
    if (win_rise_edges < 1 || win_rise_edges > 8 || src_rise_edges < 1 || src_rise_edges > 8
        || desc_rise_edges < 1 || desc_rise_edges > 8)
      fail($sformatf("readies rose %0d, %0d and %0d edges after the core reset", win_rise_edges, src_rise_edges,
                     desc_rise_edges));
  endtask

  task automatic test_core_reset();
    RateTables tables;
    Block      restart [$];
    Block      blocks [$];
    Block      b;
    real       delays [8];
    int        lengths [2];
    int        base;
    int        target;

    delays = '{0.0, 8.0, 14.0, 19.0, 26.0, 35.0, 49.0, 70.0};
    lengths = '{4, int'(15.0 * PCLK_PERIOD / clk_period)};
    tables = gen.default_tables();
    reset_both();
    write_tables(tables);

    // Core resets against each phase of an APB write and read
    for (int length = 0; length < 2; length++)
      for (int write = 0; write < 2; write++) begin
        foreach (delays[i])
          reset_during_access(write, 0.0, delays[i], lengths[length]);
        reset_during_access(write, 60.0, 0.0, lengths[length]);
      end
    wait_results(1);
    read_all_registers();
    if (refused == 0 || served == 0)
      fail($sformatf("APB accesses around core resets: %0d refused, %0d served", refused, served));

    // Mid-traffic reset while the next window streams in
    base = results;
    for (int i = 0; i < 3; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    wait_results(base + 1);
    wait_cycles(30);
    if (!(s_win_tvalid && s_win_tready))
      fail("bench: no window transfer at the mid-traffic reset");
    restart = {gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)),
               gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8))};
    timed_core_reset(10, restart);
    if (lost_transfers == 0)
      fail("bench: no transfer met the falling edge of a ready");
    wait_results(base + 3);

    // Long reset, with descriptors queued and a window half sent
    base = results;
    for (int i = 0; i < 2; i++)
      send_block(gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8)));
    target = win_beats + 150;
    while (win_beats < target)
      @(posedge clk);
    restart = {gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8))};
    timed_core_reset(lengths[1], restart);
    wait_results(base + 1);

    // STATUS is cleared by a core reset
    b = gen.target_block(0, 0, 1, 1);
    send_window(b, 30, 29);
    send_source(b, 64, 63);
    desc_queue.push_back(b.desc);
    wait_results(base + 2);
    wait_cycles(20);
    apb_check('h104);
    restart.delete();
    timed_core_reset(8, restart);
    repeat (6) @(posedge pclk);
    apb_check('h104);
    read_all_registers();
    $display("core_reset: %0d results, %0d APB accesses refused and %0d served around resets, %0d transfers lost",
             results, refused, served, lost_transfers);
  endtask

  // ==================================================================
  // Tests: golden and workload case files
  // ==================================================================

  localparam int CASE_WORDS  = 65536;
  localparam int BLOCK_WORDS = 164;

  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] table_words [65];

  task automatic run_cases(string stem, bit workload);
    string        case_file;
    string        table_file;
    int           fd;
    int           count;
    int           base;
    RateTables    tables;
    file_record_t record;
    real          mean;

    case_file = {"tests/cases/", stem, ".hex"};
    table_file = {"tests/cases/", stem, "_tables.hex"};
    foreach (case_words[i])
      case_words[i] = '0;
    foreach (table_words[i])
      table_words[i] = '0;
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", case_file));
      return;
    end
    $fclose(fd);
    fd = $fopen(table_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", table_file));
      return;
    end
    $fclose(fd);
    $readmemh(case_file, case_words);
    $readmemh(table_file, table_words);
    count = int'(case_words[0]);
    if (count < 2 || 1 + BLOCK_WORDS * count > CASE_WORDS) begin
      fail($sformatf("%s holds %0d blocks", case_file, count));
      return;
    end

    tables = new();
    for (int i = 0; i < 32; i++) begin
      tables.row[i] = int'(table_words[i][7:0]);
      tables.col[i] = int'(table_words[32 + i][7:0]);
    end
    tables.lambda_default = int'(table_words[64][15:0]);
    watchdog_ns = 100000.0 + count * 6000.0 * clk_period;
    reset_both();
    write_tables(tables);

    // All inputs queued ahead, results taken at once
    for (int n = 0; n < count; n++) begin
      base = 1 + BLOCK_WORDS * n;
      for (int i = 0; i < 96; i++)
        win_queue.push_back({i == 95, case_words[base + 2 + i]});
      for (int i = 0; i < 64; i++)
        src_queue.push_back({i == 63, case_words[base + 98 + i][39:0]});
      desc_queue.push_back({case_words[base + 1], case_words[base]});
      record.result = case_words[base + 162];
      record.figures = case_words[base + 163];
      file_queue.push_back(record);
    end
    workload_first = -1;
    workload_blocks = 0;
    wait_results(count);

    if (period_checked == 0)
      fail("no block period checked");
    $display("%s: %0d blocks, %0d periods checked, %0d not checked (inputs late)", stem, count, period_checked,
             period_skipped);
    if (workload) begin
      mean = real'(workload_last - workload_first) / real'(workload_blocks - 1);
      $display("FIGURE block_cycles %0.1f", mean);
      $display("FIGURE cost_latency_cycles %0d", latency_max);
      if (latency_max < 0)
        fail("no cost latency measured");
      if (latency_min != latency_max)
        fail($sformatf("cost latency differs between blocks: %0d to %0d cycles", latency_min, latency_max));
      if (latency_max > 22)
        fail($sformatf("cost latency %0d cycles, above the limit of 22", latency_max));
    end
  endtask

  // ==================================================================
  // Run selection
  // ==================================================================

  initial begin
    RateTables blank;
    blank = new();
    versions.push_back(blank);
    write_start.push_back(0.0);
    write_done.push_back(0.0);
    write_void.push_back(0);
    write_abandoned.push_back(0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "filters":      test_filters();
      "search":       test_search();
      "edges":        test_edges();
      "reuse":        test_reuse();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "tables":       test_tables();
      "apb_reset":    test_apb_reset();
      "core_reset":   test_core_reset();
      "golden":       run_cases("golden", 0);
      "workload":     run_cases("workload", 1);
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(40);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d blocks never produced a result", expect_queue.size()));
    finish_run();
  end

endmodule
