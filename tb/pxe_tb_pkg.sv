`timescale 1ns/1ps

package pxe_tb_pkg;

  // FRAME BUFFER AND GEOMETRY
  localparam int          FB_WORDS   = 1 << 22;
`ifdef PXE_REV_D0
  localparam int          MAX_TILES  = 4000;
`else
  localparam int          MAX_TILES  = 2280;
`endif
  localparam int          TILE_COEFS = 3072;       // 4 sub-blocks x 3 components x 256
  localparam int          MAX_WORDS  = 4096;       // longest packet is about 2,200 words

  // REGISTER MAP
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_STATUS         = 8'h02;
  localparam logic [7:0] REG_FRAME_BASE     = 8'h03;
  localparam logic [7:0] REG_LINE_STRIDE    = 8'h04;
  localparam logic [7:0] REG_WIDTH_TILES    = 8'h05;
  localparam logic [7:0] REG_HEIGHT_LINES   = 8'h06;
  localparam logic [7:0] REG_CODING         = 8'h07;
  localparam logic [7:0] REG_WATERMARKS     = 8'h08;
  localparam logic [7:0] REG_CLASS          = 8'h09;
  localparam logic [7:0] REG_CREDIT         = 8'h0A;
  localparam logic [7:0] REG_BUDGET_SKIPPED = 8'h0B;
  localparam logic [7:0] REG_PERF_PLANES    = 8'h0C;
  localparam logic [7:0] REG_PERF_CYCLES    = 8'h0D;
  localparam logic [7:0] REG_PERF_DECISION  = 8'h0E;

  // Values that D0's larger display changes
`ifdef PXE_REV_D0
  localparam logic [31:0] ID_VALUE     = 32'h5058_10D0;
  localparam logic [31:0] RESET_STRIDE = 32'h0000_2800;
  localparam logic [31:0] RESET_WIDTH  = 32'd80;
  localparam logic [31:0] RESET_HEIGHT = 32'd1600;
  localparam logic [31:0] WIDTH_MASK   = 32'h0000_007F;
`else
  localparam logic [31:0] ID_VALUE     = 32'h5058_1000;
  localparam logic [31:0] RESET_STRIDE = 32'h0000_1E00;
  localparam logic [31:0] RESET_WIDTH  = 32'd60;
  localparam logic [31:0] RESET_HEIGHT = 32'd1200;
  localparam logic [31:0] WIDTH_MASK   = 32'h0000_003F;
`endif

  logic [31:0] fb [FB_WORDS];
  logic [31:0] fb_base = 32'h2000_0000;   // runs move it to vary the address bits

  // Loop bounds are variables so that the simulator keeps these loops rolled.
  int side       = 16;
  int components = 3;

  int width_tiles   = 4;
  int height_lines  = 64;
  int stride_bytes  = 1024;
  int base_plane    = 6;
  int refine_planes = 1;

  // RUN STATE
  longint core_cycle;
  int     errors;
  int     epoch;                   // bumped by every reset or refresh after which bases are resent
  bit     epoch_swept;             // the epoch began with a refresh sweep
  bit     quiet;                   // fewer progress lines

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int tiles_high();
    return (height_lines + 31) / 32;
  endfunction

  function automatic int num_tiles();
    return width_tiles * tiles_high();
  endfunction

  function automatic bit tile_is_half(int tile);
    return (height_lines % 32 == 16) && (tile / width_tiles == tiles_high() - 1);
  endfunction

  function automatic int subblocks(int tile);
    return tile_is_half(tile) ? 2 : 4;
  endfunction

  function automatic int pixel_x(int tile, int sb, int col);
    return (tile % width_tiles) * 32 + 16 * (sb & 1) + col;
  endfunction

  function automatic int pixel_y(int tile, int sb, int row);
    return (tile / width_tiles) * 32 + 16 * (sb >> 1) + row;
  endfunction

  function automatic int fb_index(int x, int y);
    return (y * stride_bytes + x * 4) / 4;
  endfunction

  function automatic logic [31:0] tile_pixel(int tile, int sb, int row, int col);
    return fb[fb_index(pixel_x(tile, sb, col), pixel_y(tile, sb, row))];
  endfunction

  function automatic void set_tile_pixel(int tile, int sb, int row, int col, logic [31:0] value);
    fb[fb_index(pixel_x(tile, sb, col), pixel_y(tile, sb, row))] = value;
  endfunction

  function automatic logic [31:0] burst_address(int tile, int sb, int row);
    return fb_base + pixel_y(tile, sb, row) * stride_bytes + pixel_x(tile, sb, 0) * 4;
  endfunction

  // CRC-32
  logic [31:0] crc_table [256];

  function automatic void crc_init();
    for (int n = 0; n < 256; n++) begin
      logic [31:0] value;
      value = n;
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[n] = value;
    end
  endfunction

  function automatic logic [31:0] crc_pixel(logic [31:0] crc, logic [31:0] pixel);
    for (int k = 0; k < 3; k++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ pixel[8*k +: 8]];
    return crc;
  endfunction

  function automatic logic [31:0] tile_crc(int tile);
    logic [31:0] crc;
    crc = '1;
    for (int sb = 0; sb < subblocks(tile); sb++)
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++)
          crc = crc_pixel(crc, tile_pixel(tile, sb, row, col));
    return ~crc;
  endfunction

  // CLASSIFIER
  function automatic int tile_colours(int tile);
    logic [23:0] seen [16];
    int          colours;
    colours = 0;
    for (int sb = 0; sb < subblocks(tile); sb++)
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++) begin
          logic [23:0] pixel;
          bit          found;
          pixel = tile_pixel(tile, sb, row, col)[23:0];
          found = 0;
          for (int n = 0; n < colours; n++)
            if (seen[n] == pixel)
              found = 1;
          if (!found && colours < 16) begin
            seen[colours] = pixel;
            colours++;
          end
        end
    return colours;
  endfunction

  function automatic int tile_edges(int tile);
    int edges;
    edges = 0;
    for (int sb = 0; sb < subblocks(tile); sb++)
      for (int row = 0; row < side; row++)
        for (int col = 1; col < side; col++)
          if (tile_pixel(tile, sb, row, col)[23:0] != tile_pixel(tile, sb, row, col - 1)[23:0])
            edges++;
    return edges;
  endfunction

  function automatic bit tile_is_text(int tile, int max_colours, int min_edges);
    return tile_colours(tile) <= max_colours && tile_edges(tile) >= min_edges;
  endfunction

  // TILE CONTENT
  int content_serial;

  function automatic void paint_tile(int tile, int style);
    logic [31:0] palette [4];
    int          seed;
    content_serial++;
    seed = content_serial;
    for (int n = 0; n < 4; n++)
      palette[n] = {8'h00, $urandom_range(255, 0) & 8'hFF, $urandom_range(255, 0) & 8'hFF,
                    $urandom_range(255, 0) & 8'hFF};
    for (int sb = 0; sb < subblocks(tile); sb++)
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++) begin
          logic [31:0] value;
          int          x;
          int          y;
          x = 16 * (sb & 1) + col;
          y = 16 * (sb >> 1) + row;
          case (style)
            0: value = palette[((x / 3) + (y / 2) * 5 + seed) % 2 == 0 ? 0 : ((x + y) % 5 == 0 ? 2 : 1)];
            1: value = {$urandom_range(255, 0) & 8'hFF,
                        8'((seed * 7 + x * 5 + y * 3 + $urandom_range(6, 0)) & 8'hFF),
                        8'((seed * 13 + x * 2 + y * 7 + $urandom_range(12, 0)) & 8'hFF),
                        8'((seed * 3 + x * 8 - y * 4 + $urandom_range(30, 0)) & 8'hFF)};
            2: value = {$urandom_range(255, 0) & 8'hFF, 24'($urandom)};
            default: value = palette[0];
          endcase
          set_tile_pixel(tile, sb, row, col, value);
        end
  endfunction

  // Exactly `count` colours in vertical stripes `width` pixels wide, shifted from row to row so that
  // every colour comes back at every pixel position of a beat.
  function automatic void paint_stripes(int tile, int count, int width);
    logic [31:0] palette [16];
    content_serial++;
    for (int n = 0; n < count; n++)
      palette[n] = {8'h00, 8'(content_serial), 8'($urandom_range(255, 0)), 8'(n)};
    for (int sb = 0; sb < subblocks(tile); sb++)
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++)
          set_tile_pixel(tile, sb, row, col, palette[(col / width + 5 * row + 3 * sb) % count]);
  endfunction

  // Every change gives content that the tile has never held, so that two bases with one CRC mean a repeat.
  function automatic void change_tile(int tile, int style);
    logic [31:0] previous;
    previous = tile_crc(tile);
    paint_tile(tile, style);
    if (tile_crc(tile) == previous)
      set_tile_pixel(tile, 0, 0, 0, tile_pixel(tile, 0, 0, 0) ^ 32'h0000_0001);
  endfunction

  int paint_limit = MAX_TILES;   // tiles past it keep the fill pattern
  int screen_style = -1;         // one style for every tile, or a random one each

  function automatic void paint_screen();
    for (int tile = 0; tile < num_tiles() && tile < paint_limit; tile++)
      paint_tile(tile, screen_style >= 0 ? screen_style : $urandom_range(2, 0));
  endfunction

  // RECEIVER STATE
  bit          rx_have_base [MAX_TILES];
  logic [31:0] rx_crc       [MAX_TILES];
  logic [3:0]  rx_next      [MAX_TILES];
  bit          rx_half      [MAX_TILES];
  bit          rx_text      [MAX_TILES];
  bit          rx_verified  [MAX_TILES];
  int          rx_epoch     [MAX_TILES];
  bit          rx_repeated  [MAX_TILES];
  int          rx_bases     [MAX_TILES];
  logic [11:0] rx_coef      [MAX_TILES * TILE_COEFS];   // [11] negative, [10:0] magnitude
  logic [31:0] rx_words     [MAX_WORDS];
  int          rx_length;
  bit          rx_refreshed [MAX_TILES];  // a clean base whose header came after the latest refresh request
  realtime     rx_header_time;           // transfer of the current packet's first word
  realtime     refresh_time;
  bit          refresh_open;             // a refresh was requested and is not yet checked
  bit          rx_discard;               // the rest of the packet under way at a refresh is lost
  int          rx_discarded;

  int rx_packets;
  int rx_base_count;
  int rx_refine_count;
  int rx_refine_text;
  int rx_refine_picture;
  int rx_dropped;
  int rx_aborted;
  int rx_error_packets;
  int          rx_abort_length;    // words of the latest aborted packet, its close included
  logic [31:0] rx_abort_before;    // the word just before that close
  int rx_error_tile = -1;          // the latest packet with the AXI error flag
  int rx_error_length;
  int rx_error_sb0_words;
  int rx_out_of_sequence;
  bit check_refine_text_only;      // watermark phase between low and high
  int expect_refine_tile = -1;     // the next refinement must be of this tile
  int expect_refine_plane;

  // EXPECTED PACKETS OF THE MODEL'S CASES
  localparam int CASE_WORDS   = 65536;
  localparam int CASE_PACKETS = 1024;

  logic [31:0] case_geometry [16];
  logic [31:0] case_tiles    [4 * MAX_TILES];
  logic [31:0] case_words    [CASE_WORDS];
  logic [31:0] case_index    [2 * CASE_PACKETS];
  int          case_seen     [CASE_PACKETS];
  bit          compare_cases;
  int          case_matches;

  function automatic void rx_clear();
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      rx_have_base[tile] = 0;
      rx_verified[tile]  = 0;
      rx_next[tile]      = 4'hF;
      rx_bases[tile]     = 0;
      rx_refreshed[tile] = 0;
    end
    refresh_open = 0;
  endfunction

  // The receiver that asks for a refresh restarts and loses every tile it held. A packet already under way
  // is lost with it, because its first words may have been missed.
  function automatic void rx_restart(string what);
    epoch++;
    epoch_swept  = 1;
    refresh_open = 1;
    refresh_time = $realtime;
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      rx_have_base[tile] = 0;
      rx_verified[tile]  = 0;
      rx_next[tile]      = 4'hF;
      rx_refreshed[tile] = 0;
    end
    if (rx_length > 0) begin
      rx_discard = 1;
      rx_length  = 0;
    end
    if (!quiet)
      $display("%t: %s, receiver restarted", $realtime, what);
  endfunction

  // Every tile must have gone out in a clean base packet whose header was transferred after the request
  function automatic void check_refreshed(string what);
    int missing;
    missing = 0;
    for (int tile = 0; tile < num_tiles(); tile++)
      if (!rx_refreshed[tile]) begin
        if (missing < 5)
          fail($sformatf("%s: tile %0d not sent in a clean base packet with its header after the request at %t",
                         what, tile, refresh_time));
        missing++;
      end
    refresh_open = 0;
  endfunction

  function automatic int coef_index(int tile, int sb, int comp, int row, int col);
    return (((tile * 4 + sb) * 3 + comp) * 16 + row) * 16 + col;
  endfunction

  // BIT READER
  int rd_pos;
  int rd_limit;
  bit rd_overrun;

  function automatic bit read_bit();
    bit value;
    if (rd_pos >= rd_limit) begin
      rd_overrun = 1;
      return 1'b0;
    end
    value = rx_words[1 + rd_pos / 32][31 - rd_pos % 32];
    rd_pos++;
    return value;
  endfunction

  // Returns 0 when a group is coded with a set flag but nothing to say, which the code never does.
  function automatic bit decode_pass(int tile, int sbs, int first, int last);
    bit canonical;
    canonical = 1;
    for (int sb = 0; sb < sbs; sb++)
      for (int p = first; p >= last; p--)
        for (int row = 0; row < side; row++)
          for (int comp = 0; comp < components; comp++) begin
            int start;
            start = coef_index(tile, sb, comp, row, 0);
            if (read_bit()) begin
              bit busy;
              busy = 0;
              for (int col = 0; col < side; col++) begin
                logic [11:0] coef;
                bit          significant;
                bit          value;
                coef        = rx_coef[start + col];
                significant = (coef[10:0] >> (p + 1)) != 0;
                value       = read_bit();
                if (significant || value)
                  busy = 1;
                if (value)
                  coef[p] = 1'b1;
                if (!significant && value)
                  coef[11] = read_bit();
                rx_coef[start + col] = coef;
              end
              if (!busy)
                canonical = 0;
            end
          end
    return canonical;
  endfunction

  // A flagged base is still decoded as far as its first sub-block, to find where that sub-block's code ends.
  // The tile's coefficients are kept aside meanwhile.
  logic [11:0] coef_saved [TILE_COEFS];

  function automatic int first_subblock_words(int tile, int first, int last, int count);
    for (int n = 0; n < TILE_COEFS; n++) begin
      coef_saved[n] = rx_coef[tile * TILE_COEFS + n];
      rx_coef[tile * TILE_COEFS + n] = '0;
    end
    rd_pos     = 0;
    rd_limit   = 32 * count;
    rd_overrun = 0;
    void'(decode_pass(tile, 1, first, last));
    for (int n = 0; n < TILE_COEFS; n++)
      rx_coef[tile * TILE_COEFS + n] = coef_saved[n];
    return rd_overrun ? -1 : (rd_pos + 31) / 32;
  endfunction

  // INVERSE TRANSFORM
  int block [16][16];
  int line_in [16];
  int line_out [16];

  function automatic void lift_inverse(int n);
    int half;
    half = n / 2;
    for (int k = 0; k < half; k++) begin
      int d_left;
      d_left = (k == 0) ? line_in[half] : line_in[half + k - 1];
      line_out[2 * k] = line_in[k] - ((d_left + line_in[half + k] + 2) >>> 2);
    end
    for (int k = 0; k < half; k++) begin
      int right;
      right = (k == half - 1) ? line_out[2 * k] : line_out[2 * k + 2];
      line_out[2 * k + 1] = line_in[half + k] + ((line_out[2 * k] + right) >>> 1);
    end
  endfunction

  function automatic void inverse_level(int n);
    for (int col = 0; col < n; col++) begin
      for (int k = 0; k < n; k++)
        line_in[k] = block[k][col];
      lift_inverse(n);
      for (int k = 0; k < n; k++)
        block[k][col] = line_out[k];
    end
    for (int row = 0; row < n; row++) begin
      for (int k = 0; k < n; k++)
        line_in[k] = block[row][k];
      lift_inverse(n);
      for (int k = 0; k < n; k++)
        block[row][k] = line_out[k];
    end
  endfunction

  int plane_y  [16][16];
  int plane_co [16][16];
  int plane_cg [16][16];

  function automatic void rebuild_component(int tile, int sb, int comp);
    for (int row = 0; row < side; row++)
      for (int col = 0; col < side; col++) begin
        logic [11:0] coef;
        coef = rx_coef[coef_index(tile, sb, comp, row, col)];
        block[row][col] = coef[11] ? -int'(coef[10:0]) : int'(coef[10:0]);
      end
    inverse_level(8);
    inverse_level(16);
  endfunction

  // Paints a tile from chosen coefficients and returns 0 when a pixel falls outside 0 to 255. Every
  // sub-block is flat at Y = 127. Row 10 of sub-block 0 holds Co and Cg coefficients of 128 with random
  // signs, so a pass from plane 7 starts with 31 groups of one bit and then two of 33 bits. The last bit
  // of the second, the sign of Cg in column 15, is 1.
  function automatic bit paint_coefficients(int tile);
    bit in_range;
    in_range = 1;
    for (int sb = 0; sb < subblocks(tile); sb++) begin
      for (int comp = 0; comp < components; comp++) begin
        for (int row = 0; row < side; row++)
          for (int col = 0; col < side; col++)
            block[row][col] = (comp == 0 && row < 4 && col < 4) ? 127 : 0;
        if (sb == 0 && comp > 0)
          for (int col = 0; col < side; col++)
            block[10][col] = (comp == 2 && col == 15) || $urandom_range(1, 0) ? -128 : 128;
        inverse_level(8);
        inverse_level(16);
        case (comp)
          0:       plane_y = block;
          1:       plane_co = block;
          default: plane_cg = block;
        endcase
      end
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++) begin
          int t;
          int red;
          int green;
          int blue;
          t     = plane_y[row][col] - (plane_cg[row][col] >>> 1);
          green = plane_cg[row][col] + t;
          blue  = t - (plane_co[row][col] >>> 1);
          red   = blue + plane_co[row][col];
          if (red < 0 || red > 255 || green < 0 || green > 255 || blue < 0 || blue > 255)
            in_range = 0;
          set_tile_pixel(tile, sb, row, col, {8'h00, 8'(red), 8'(green), 8'(blue)});
        end
    end
    return in_range;
  endfunction

  // Rebuilds a held tile. crc_ok compares with the CRC word of its base, screen_ok with the frame buffer now.
  function automatic void rebuild_tile(int tile, output bit crc_ok, output bit screen_ok);
    logic [31:0] crc;
    crc       = '1;
    screen_ok = 1;
    for (int sb = 0; sb < (rx_half[tile] ? 2 : 4); sb++) begin
      rebuild_component(tile, sb, 0);
      plane_y = block;
      rebuild_component(tile, sb, 1);
      plane_co = block;
      rebuild_component(tile, sb, 2);
      plane_cg = block;
      for (int row = 0; row < side; row++)
        for (int col = 0; col < side; col++) begin
          int t;
          int red;
          int green;
          int blue;
          logic [31:0] pixel;
          t     = plane_y[row][col] - (plane_cg[row][col] >>> 1);
          green = plane_cg[row][col] + t;
          blue  = t - (plane_co[row][col] >>> 1);
          red   = blue + plane_co[row][col];
          if (red < 0 || red > 255 || green < 0 || green > 255 || blue < 0 || blue > 255)
            screen_ok = 0;
          pixel = {8'h00, 8'(red), 8'(green), 8'(blue)};
          crc   = crc_pixel(crc, pixel);
          if (pixel[23:0] != tile_pixel(tile, sb, row, col)[23:0])
            screen_ok = 0;
        end
    end
    crc_ok = (~crc == rx_crc[tile]);
  endfunction

  // PACKET RECEIVER
  // Applies a finished packet held in rx_words[0 : rx_length-1], the status word last.
  function automatic void rx_packet();
    logic [31:0] header;
    logic [31:0] status;
    logic [31:0] crc;
    int          tile;
    int          kind;
    int          first;
    int          last;
    int          count;
    bit          half;
    bit          text;
    bit          canonical;

    rx_packets++;
    if (compare_cases)
      case_compare();
    status = rx_words[rx_length - 1];
    if (status[31:28] != 4'h5 || status[27:18] != 0) begin
      fail($sformatf("packet of %0d words ends with 0x%08h, not a status word", rx_length, status));
      return;
    end
    if (status[17]) begin
      rx_aborted++;
      rx_abort_length = rx_length;
      rx_abort_before = (rx_length > 1) ? rx_words[rx_length - 2] : '0;
      if (!quiet)
        $display("%t: aborted close after %0d words", $realtime, rx_length - 1);
      return;
    end

    header = rx_words[0];
    count  = status[15:0];
    if (rx_length != count + 3) begin
      fail($sformatf("packet of %0d words, status 0x%08h says %0d payload words", rx_length, status, count));
      return;
    end
    if (header[31:28] != 4'hA || header[27] || header[15:12] != 0) begin
      fail($sformatf("bad header word 0x%08h", header));
      return;
    end
    tile  = header[11:0];
    half  = header[26];
    text  = header[25];
    kind  = header[24];
    first = header[23:20];
    last  = header[19:16];
    crc   = rx_words[rx_length - 2];
    if (tile >= num_tiles()) begin
      fail($sformatf("packet for tile %0d of %0d", tile, num_tiles()));
      return;
    end
    if (half != tile_is_half(tile))
      fail($sformatf("tile %0d half flag %0d", tile, half));
    if (first > 10 || last > first) begin
      fail($sformatf("tile %0d planes %0d to %0d", tile, first, last));
      return;
    end
    if (status[16]) begin
      rx_error_packets++;
      rx_error_tile      = tile;
      rx_error_length    = rx_length;
      rx_error_sb0_words = (kind == 0) ? first_subblock_words(tile, first, last, count) : -1;
      if (!quiet)
        $display("%t: tile %0d packet with AXI error dropped", $realtime, tile);
      return;
    end

    if (kind == 0) begin
      if (first != 10 || last != base_plane)
        fail($sformatf("tile %0d base codes planes %0d to %0d, expected 10 to %0d", tile, first, last, base_plane));
      // A pass that started before a refresh sweep may commit before the sweep reaches its tile, which then
      // goes out once more with the same pixels.
      if (rx_have_base[tile] && rx_crc[tile] == crc && rx_epoch[tile] == epoch) begin
        if (epoch_swept && !rx_repeated[tile])
          rx_repeated[tile] = 1;
        else
          fail($sformatf("tile %0d sent at base twice with CRC 0x%08h and no change between", tile, crc));
      end
      if (rx_epoch[tile] != epoch)
        rx_repeated[tile] = 0;
      for (int n = 0; n < TILE_COEFS; n++)
        rx_coef[tile * TILE_COEFS + n] = '0;
      rx_have_base[tile] = 1;
      rx_crc[tile]       = crc;
      rx_half[tile]      = half;
      rx_text[tile]      = text;
      rx_epoch[tile]     = epoch;
      if (rx_header_time > refresh_time)
        rx_refreshed[tile] = 1;
      rx_bases[tile]++;
      rx_base_count++;
    end else begin
      if (expect_refine_tile >= 0 && (tile != expect_refine_tile || first != expect_refine_plane))
        fail($sformatf("refinement of tile %0d from plane %0d sent first, tile %0d ranks first at plane %0d",
                       tile, first, expect_refine_tile, expect_refine_plane));
      expect_refine_tile = -1;
      if (!rx_have_base[tile] || rx_crc[tile] != crc) begin
        rx_dropped++;
        return;
      end
      if (first != rx_next[tile] || rx_half[tile] != half) begin
        rx_out_of_sequence++;
        if (rx_epoch[tile] == epoch)
          fail($sformatf("tile %0d refinement of planes %0d to %0d does not follow plane %0d", tile, first,
                         last, rx_next[tile]));
        return;
      end
      if (last != ((first >= refine_planes - 1) ? first - (refine_planes - 1) : 0))
        fail($sformatf("tile %0d refinement codes planes %0d to %0d with %0d planes a pass", tile, first, last,
                       refine_planes));
      if (check_refine_text_only && !text)
        fail($sformatf("picture tile %0d refined between the watermarks", tile));
      rx_refine_count++;
      if (text)
        rx_refine_text++;
      else
        rx_refine_picture++;
    end

    rd_pos     = 0;
    rd_limit   = 32 * count;
    rd_overrun = 0;
    canonical  = decode_pass(tile, half ? 2 : 4, first, last);
    if (rd_overrun)
      fail($sformatf("tile %0d payload of %0d words ends inside the code", tile, count));
    else if ((rd_pos + 31) / 32 != count)
      fail($sformatf("tile %0d code uses %0d bits, payload has %0d words", tile, rd_pos, count));
    else
      for (int n = rd_pos; n < rd_limit; n++)
        if (read_bit())
          fail($sformatf("tile %0d padding bit %0d is set", tile, n));
    if (!canonical)
      fail($sformatf("tile %0d has a group flagged 1 with nothing to code", tile));

    rx_next[tile]     = (last == 0) ? 4'hF : 4'(last - 1);
    rx_verified[tile] = 0;
    if (last == 0) begin
      bit crc_ok;
      bit screen_ok;
      rebuild_tile(tile, crc_ok, screen_ok);
      if (!crc_ok)
        fail($sformatf("tile %0d rebuilt at lossless does not give its CRC word 0x%08h", tile, crc));
      rx_verified[tile] = crc_ok && screen_ok;
    end
  endfunction

  // The bench's write to a tile voids its check until a newer packet arrives.
  function automatic void touch_tile(int tile, int style);
    change_tile(tile, style);
    rx_verified[tile] = 0;
  endfunction

  function automatic int unverified_tiles();
    int count;
    count = 0;
    for (int tile = 0; tile < num_tiles(); tile++)
      if (!rx_verified[tile])
        count++;
    return count;
  endfunction

  // Finds the expected packet of the same pass and compares it word by word. The class bit may read 0
  // where the tile's base went out before its first detect pass.
  function automatic void case_compare();
    int found;
    found = -1;
    for (int n = 0; n < int'(case_geometry[6]); n++)
      if ((case_words[case_index[2 * n]] & 32'hFDFF_FFFF) == (rx_words[0] & 32'hFDFF_FFFF))
        found = n;
    if (found < 0) begin
      fail($sformatf("packet with header 0x%08h is not among the expected packets", rx_words[0]));
      return;
    end
    case_seen[found]++;
    if (case_index[2 * found + 1] != rx_length) begin
      fail($sformatf("packet 0x%08h has %0d words, expected %0d", rx_words[0], rx_length,
                     case_index[2 * found + 1]));
      return;
    end
    if (rx_words[0] != case_words[case_index[2 * found]] && rx_words[0][25])
      fail($sformatf("packet 0x%08h has class bit %0d", rx_words[0], rx_words[0][25]));
    for (int n = 1; n < rx_length; n++)
      if (rx_words[n] != case_words[case_index[2 * found] + n]) begin
        fail($sformatf("packet 0x%08h word %0d is 0x%08h, expected 0x%08h", rx_words[0], n, rx_words[n],
                       case_words[case_index[2 * found] + n]));
        return;
      end
    case_matches++;
  endfunction

  // BEAT TRACKING AT THE AXI PINS
  int          sweep_state;        // 0 off, 1 armed, 2 measuring, 3 done, 4 foreign beat seen
  int          sweep_expect;
  longint      sweep_first;
  longint      sweep_last;
  logic [31:0] sweep_addrs [$];
  logic [31:0] sweep_foreign;
  bit          sweep_lenient;      // other beats may come between, as with encode passes
  int          sweep_others;
  int          tile_reads [MAX_TILES];   // last beats of tile passes seen at the pins
  int          beat_tile;                // tile of the latest beat

  // Arms the check of a sweep over the given number of tiles from tile 0, wrapping past the last.
  function automatic void sweep_arm(int tiles = 0);
    sweep_addrs.delete();
    for (int count = 0; count < (tiles > 0 ? tiles : num_tiles()); count++) begin
      int tile;
      tile = count % num_tiles();
      for (int sb = 0; sb < subblocks(tile); sb++)
        for (int row = 0; row < side; row++)
          for (int beat = 0; beat < side / 4; beat++)
            sweep_addrs.push_back(burst_address(tile, sb, row) + 16 * beat);
    end
    sweep_state = 1;
  endfunction

  function automatic void note_beat(logic [31:0] address);
    int offset;
    int x;
    int y;
    int tile;
    offset = int'(address - fb_base);
    y      = offset / stride_bytes;
    x      = (offset % stride_bytes) / 4;
    tile   = (y / 32) * width_tiles + x / 32;
    beat_tile = tile;
    if (tile < MAX_TILES && x % 16 == 12 && y % 16 == 15 && x % 32 >= 16
        && (y % 32 >= 16 || tile_is_half(tile)))
      tile_reads[tile]++;

    case (sweep_state)
      1: if (address == sweep_addrs[0]) begin
        sweep_state  = 2;
        sweep_first  = core_cycle;
        sweep_expect = 1;
      end
      2: if (address != sweep_addrs[sweep_expect]) begin
        sweep_others++;
        if (!sweep_lenient) begin
          sweep_state   = 4;
          sweep_foreign = address;
        end
      end else begin
        sweep_expect++;
        if (sweep_expect == sweep_addrs.size()) begin
          sweep_last  = core_cycle;
          sweep_state = 3;
        end
      end
      default: ;
    endcase
  endfunction

  // BURSTS AT THE ADDRESS CHANNEL
  // Detect bursts follow the sweep from a known place and encode bursts follow one tile from its first burst, so
  // each accepted address is matched against both streams. When both expect the same address the detect stream
  // takes it, and the other copy then matches whichever stream still expects it, so the count of each kind stays
  // right even where the two swap for a stretch of one tile. The times do not: after a swap the pass's marks are
  // the sweep's bursts, and a swap lasts as long as the passes take the tiles in the sweep's order. So the
  // sub-block figures leave out, and count on their own, each pass that shares its tile with the sweep at one of
  // its bursts. Inside a window the packets also undo a swap: a tile is dispatched again only after its pass has
  // committed, so each packet of a tile follows the end of that tile's last pass. A packet of a tile whose pass
  // the pass tracker has not ended since the tile's last packet shows that the tracker has been following the
  // sweep, and the two trackers trade places.
  bit     track_on;
  bit     track_sweep;             // the sweep runs, from track_sweep_tile and track_sweep_index
  int     track_sweep_tile;
  int     track_sweep_index;
  bit     track_pass_open;
  int     track_pass_tile;
  int     track_pass_index;
  bit     track_pass_counted;      // the open pass started inside the window
  bit     track_pass_shared;       // the sweep was on the open pass's tile at one of its bursts
  int     track_last_tile;         // tile of the last pass that the pass tracker ended
  bit     track_ended [MAX_TILES];        // the pass tracker ended a pass of the tile since its last packet
  bit     track_sweep_ended [MAX_TILES];  // the sweep tracker ended the tile since the tile's last packet
  int     track_starts;
  longint track_marks [4];         // first burst of each sub-block of the open pass

  bit     meter_on;
  longint meter_start;
  longint meter_stop;
  int     meter_detect;            // detect bursts in the window
  int     meter_encode;
  int     meter_foreign;           // bursts that fit neither stream
  int     meter_passes;            // whole passes that started in the window
  int     meter_shared;            // whole passes left out because the sweep read their tile beside them
  int     meter_swaps;             // swaps of the two trackers undone by a packet
  int     meter_gaps;              // sub-block intervals of those passes
  longint meter_gap_cycles;
  int     meter_starts;
  longint meter_first_start;
  longint meter_last_start;

  function automatic int pass_bursts(int tile);
    return side * subblocks(tile);
  endfunction

  // Tile and burst index of a burst address, or 0 when it is no burst of a tile in the display
  function automatic bit burst_place(logic [31:0] address, output int tile, output int index);
    int offset;
    int x;
    int y;
    int sb;
    offset = int'(address - fb_base);
    tile   = -1;
    index  = -1;
    if (address < fb_base || offset >= tiles_high() * 32 * stride_bytes)
      return 0;
    y = offset / stride_bytes;
    x = (offset % stride_bytes) / 4;
    if (x % 16 != 0 || x >= width_tiles * 32)
      return 0;
    tile  = (y / 32) * width_tiles + x / 32;
    sb    = 2 * ((y % 32) / 16) + (x % 32) / 16;
    index = side * sb + y % 16;
    return sb < subblocks(tile);
  endfunction

  // Starts matching from a sweep that begins at tile 0, or from no sweep at all
  function automatic void track_start(bit sweep);
    track_on          = 1;
    track_sweep       = sweep;
    track_sweep_tile  = 0;
    track_sweep_index = 0;
    track_pass_open   = 0;
    track_pass_shared = 0;
    track_last_tile   = -1;
    track_starts      = 0;
    // Every caller starts from a pause, which waits until each pass has sent its packet
    foreach (track_ended[t]) begin
      track_ended[t]       = 0;
      track_sweep_ended[t] = 0;
    end
  endfunction

  function automatic void meter_begin();
    meter_on          = 1;
    meter_start       = core_cycle;
    meter_detect      = 0;
    meter_encode      = 0;
    meter_foreign     = 0;
    meter_passes      = 0;
    meter_shared      = 0;
    meter_swaps       = 0;
    meter_gaps        = 0;
    meter_gap_cycles  = 0;
    meter_starts      = 0;
  endfunction

  function automatic void meter_end();
    meter_on   = 0;
    meter_stop = core_cycle;
  endfunction

  function automatic void encode_burst(int tile, int index);
    if (index % side == 0)
      track_marks[index / side] = core_cycle;
    if (index == 0) begin
      track_starts++;
      track_pass_counted = meter_on;
      if (meter_on) begin
        if (meter_starts == 0)
          meter_first_start = core_cycle;
        meter_last_start = core_cycle;
        meter_starts++;
      end
    end
    if (meter_on)
      meter_encode++;
    if (track_sweep && tile == track_sweep_tile)
      track_pass_shared = 1;
    track_pass_index = index + 1;
    if (track_pass_index == pass_bursts(tile)) begin
      track_pass_open   = 0;
      track_last_tile   = tile;
      track_ended[tile] = 1;
      if (track_pass_counted && meter_on && track_pass_shared) begin
        meter_shared++;
      end else if (track_pass_counted && meter_on) begin
        meter_passes++;
        meter_gaps       += subblocks(tile) - 1;
        meter_gap_cycles += track_marks[subblocks(tile) - 1] - track_marks[0];
      end
    end
  endfunction

  // A watch for the first burst of one tile, which starts the tile's pass while detection is held
  int watch_tile = -1;
  bit watch_seen;

  // Returns the kind of the burst: 0 detect, 1 encode, -1 unmatched or not tracked
  function automatic int note_burst(logic [31:0] address);
    int tile;
    int index;
    bit placed;
    if (watch_tile >= 0 && burst_place(address, tile, index) && tile == watch_tile && index == 0)
      watch_seen = 1;
    if (!track_on)
      return -1;
    placed = burst_place(address, tile, index);
    if (placed && track_sweep && tile == track_sweep_tile && index == track_sweep_index) begin
      if (meter_on)
        meter_detect++;
      if (track_pass_open && tile == track_pass_tile)
        track_pass_shared = 1;
      track_sweep_index++;
      if (track_sweep_index == pass_bursts(tile)) begin
        track_sweep_ended[tile] = 1;
        track_sweep_index = 0;
        track_sweep_tile  = (tile + 1) % num_tiles();
      end
      return 0;
    end
    if (placed && track_pass_open && tile == track_pass_tile && index == track_pass_index) begin
      encode_burst(tile, index);
      return 1;
    end
    if (placed && index == 0 && !track_pass_open) begin
      track_pass_open   = 1;
      track_pass_tile   = tile;
      track_pass_shared = 0;
      encode_burst(tile, index);
      return 1;
    end
    // After a tie the two streams can have swapped, so the open pass is the sweep and the sweep the pass that has
    // ended. A new pass then finds its pass still open, and the two are swapped back.
    if (placed && index == 0 && track_pass_open && track_sweep) begin
      track_sweep_tile  = track_pass_tile;
      track_sweep_index = track_pass_index;
      track_pass_tile   = tile;
      track_pass_shared = 0;
      encode_burst(tile, index);
      return 1;
    end
    if (meter_on)
      meter_foreign++;
    return -1;
  endfunction

  // Called with the tile of each whole packet at the receiver. The pass that the tracker follows after a trade
  // of places started before it, so it is left out of the figures.
  function automatic void track_packet(int tile);
    int pass_tile;
    int pass_index;
    bit pass_open;
    if (!track_on || !meter_on || !track_sweep || tile < 0 || tile >= MAX_TILES)
      return;
    if (!track_ended[tile]) begin
      meter_swaps++;
      pass_open  = track_sweep_index != 0;
      pass_tile  = track_sweep_tile;
      pass_index = track_sweep_index;
      if (track_pass_open) begin
        track_sweep_tile  = track_pass_tile;
        track_sweep_index = track_pass_index;
      end else begin
        track_sweep_tile  = (track_last_tile + 1) % num_tiles();
        track_sweep_index = 0;
      end
      track_pass_open    = pass_open;
      track_pass_tile    = pass_tile;
      track_pass_index   = pass_index;
      track_pass_counted = 0;
      foreach (track_ended[t])
        track_ended[t] |= track_sweep_ended[t];
    end
    track_ended[tile]       = 0;
    track_sweep_ended[tile] = 0;
  endfunction

endpackage
