// Host side constants and functions
package host_pkg;

  localparam logic [15:0] REG_UDP_PORT   = 16'd7000;
  localparam logic [15:0] EVENT_UDP_PORT = 16'd7001;
  localparam logic [15:0] REQUEST_MAGIC  = 16'h4F50;
  localparam logic [15:0] EVENT_MAGIC    = 16'h4F45;

  localparam logic [31:0] STATION_ID      = 32'h4F4D4E49;
  localparam logic [31:0] STATION_VERSION = 32'h00010000;

  // response status
  localparam logic [7:0] ST_OK        = 8'd0;
  localparam logic [7:0] ST_STALE     = 8'd1;
  localparam logic [7:0] ST_SESSION   = 8'd2;
  localparam logic [7:0] ST_NOT_READY = 8'd3;
  localparam logic [7:0] ST_BAD_ADDR  = 8'd4;
  localparam logic [7:0] ST_BAD_REQ   = 8'd5;

  // request opcodes
  localparam logic [7:0] OP_OPEN     = 8'd1;
  localparam logic [7:0] OP_READ     = 8'd2;
  localparam logic [7:0] OP_WRITE    = 8'd3;
  localparam logic [7:0] OP_READ_REP = 8'd4;

  // event layout in 3-byte groups
  localparam int FRAGMENT_GROUPS = 488;
  localparam int FRAGMENTS       = 17;

  // core settings index that is a command, never replayed
  localparam logic [7:0] CORE_COMMAND_INDEX = 8'h93;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // Compare against a constant bit by bit. Yosys maps a plain < to a carry chain, and the
  // packer adds a cell or two to every chain, so use this when the limit is a constant.
  function automatic logic below(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b0;
    // value is below limit where it has a 0 against a 1 and equal bits above it
    for (int i = 0; i < 32; i++)
      if (limit[i] && !value[i] && (value >> (i + 1)) == (limit >> (i + 1))) result = 1'b1;
    return result;
  endfunction

  function automatic logic [31:0] setting_reset(input logic [7:0] index);
    if (index[7:6] == 2'b00)                 return 32'h0000_0001;
    if (index[7:4] == 4'h4)                  return index[0] ? 32'h01FF_FFFF : 32'hFFC0_0000;
    case (index)
      8'h50: return 32'd6;
      8'h51: return 32'd16;
      8'h52: return 32'd160;
      8'h53: return 32'd16;
      8'h54: return 32'd10;
      8'h55: return 32'd6;
      8'h56: return 32'h0000_080B;
      8'h90: return 32'd1024;
      default: ;
    endcase
    if (index[7:3] == 5'b10001)              return 32'h0000_FFFF;
    return 32'd0;
  endfunction

  // core setting field masks, zero for an index that is not a setting
  function automatic logic [31:0] setting_mask(input logic [7:0] index);
    if (index[7:6] == 2'b00) return 32'h0000_007F;
    if (index[7:4] == 4'h4)  return 32'hFFFF_FFFF;
    case (index)
      8'h50: return 32'h0000_000F;
      8'h51: return 32'h00FF_FFFF;
      8'h52: return 32'h0000_00FF;
      8'h53: return 32'h0000_007F;
      8'h54: return 32'h0000_000F;
      8'h55: return 32'h0000_010F;
      8'h56: return 32'h0000_FFFF;
      8'h60, 8'h61, 8'h62, 8'h63: return 32'h0000_01FF;
      8'h90: return 32'h0000_07FF;
      8'h91: return 32'h0000_FF01;
      8'h92: return 32'h0000_007F;
      8'h93: return 32'h0000_0001;
      default: ;
    endcase
    // 0x68 to 0x87
    if (index[7:3] == 5'b01101 || index[7:4] == 4'h7 || index[7:3] == 5'b10000) return 32'h0000_003F;
    if (index[7:3] == 5'b10001) return 32'h0000_FFFF;
    return 32'd0;
  endfunction

  // the setting masks by pattern, the same masks in two steps
  localparam int PATTERNS = 13;
  localparam logic [PATTERNS-1:0][31:0] PATTERN_MASK = {
    32'h0000_003F, 32'h0000_0001, 32'h0000_FF01, 32'h0000_07FF, 32'h0000_01FF, 32'h0000_FFFF,
    32'h0000_010F, 32'h0000_00FF, 32'h00FF_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_007F,
    32'h0000_0000
  };

  function automatic logic [3:0] setting_pattern(input logic [7:0] index);
    if (index[7:6] == 2'b00) return 4'd1;
    if (index[7:4] == 4'h4)  return 4'd2;
    case (index)
      8'h50, 8'h54:               return 4'd3;
      8'h92:                      return 4'd1;
      8'h51:                      return 4'd4;
      8'h52:                      return 4'd5;
      8'h53:                      return 4'd1;
      8'h55:                      return 4'd6;
      8'h56:                      return 4'd7;
      8'h60, 8'h61, 8'h62, 8'h63: return 4'd8;
      8'h90:                      return 4'd9;
      8'h91:                      return 4'd10;
      8'h93:                      return 4'd11;
      default: ;
    endcase
    if (index[7:3] == 5'b01101 || index[7:4] == 4'h7 || index[7:3] == 5'b10000) return 4'd12;
    if (index[7:3] == 5'b10001) return 4'd7;
    return 4'd0;
  endfunction

  // Blocks of a byte address: 0 to 4 host pages, 5 core, 6 SDRAM, 7 PHY management,
  // 8 none. The decode is made in two steps, to split it over two register stages.
  typedef struct packed {
    logic       host;
    logic [2:0] page;
    logic       mdio;
    logic       core;
    logic       sdram;
  } block_parts_t;

  function automatic block_parts_t block_parts(input logic [31:0] address);
    block_parts_t parts;
    parts.host  = below(address, 32'h0000_0500);
    parts.page  = address[10:8];
    parts.mdio  = address[31:8] == 24'h5;
    parts.core  = address[31:13] == 19'd8;
    parts.sdram = address[31:26] == 6'd4;
    return parts;
  endfunction

  function automatic logic [3:0] block_from(input block_parts_t parts);
    if (parts.host)  return {1'b0, parts.page};
    if (parts.mdio)  return 4'd7;
    if (parts.core)  return 4'd5;
    if (parts.sdram) return 4'd6;
    return 4'd8;
  endfunction

  // Whether a word of a block holds a register that allows the access. Whether a core
  // settings index is defined is looked up ahead by the caller (setting_defined).
  function automatic logic address_valid(input logic [3:0] block, input logic [12:0] low,
                                         input logic write, input logic setting_defined);
    logic [10:0] index;
    index = low[12:2];
    if (low[1:0] != 2'b00) return 1'b0;
    case (block)
      4'd0: return below(32'(low[7:0]), 32'h29) &&
                   (!write || low[7:0] == 8'h0C || low[7:0] == 8'h28 ||
                    (!below(32'(low[7:0]), 32'h10) && below(32'(low[7:0]), 32'h21)));
      4'd1: return below(32'(low[7:0]), 32'h2D) &&
                   (!write || low[7:0] == 8'h00 || low[7:0] == 8'h04 || low[7:0] == 8'h28);
      4'd2: return below(32'(low[7:0]), 32'hA1) && (!write || !low[7]);
      4'd3: return below(32'(low[7:0]), 32'h09) && !write;
      4'd4: return below(32'(low[7:0]), 32'h15) && (!write || below(32'(low[7:0]), 32'h05));
      4'd5: begin
        if (index[10:8] == 3'd0) return setting_defined;
        if (write)               return 1'b0;
        return below(32'(index), 32'h107) || index[10:3] == 8'h21 || (index[10] ^ index[9]);
      end
      4'd6: return !write;
      4'd7: return (low[7:0] == 8'h00 || low[7:0] == 8'h08) || (!write && low[7:0] == 8'h04);
      default: return 1'b0;
    endcase
  endfunction

endpackage
