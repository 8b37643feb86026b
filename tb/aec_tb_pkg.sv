package aec_tb_pkg;

  localparam int FRAMES_PER_HOP = 128;
  localparam int MAX_HOPS = 64;
  localparam int MAX_FRAMES = MAX_HOPS * FRAMES_PER_HOP;
  localparam int MAX_WRITES = 64;

  // register map
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_CLEAR      = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_MU         = 12'h014;
  localparam logic [11:0] ADDR_DELTA      = 12'h018;
  localparam logic [11:0] ADDR_SMOOTH     = 12'h01C;
  localparam logic [11:0] ADDR_DTD        = 12'h020;
  localparam logic [11:0] ADDR_REF_MIN    = 12'h024;
  localparam logic [11:0] ADDR_SUPP       = 12'h028;
  localparam logic [11:0] ADDR_HOPS       = 12'h02C;
  localparam logic [11:0] ADDR_ID         = 12'h030;

  localparam int REGISTER_COUNT = 13;

  typedef enum int {ACCESS_RW, ACCESS_RO, ACCESS_RW1C, ACCESS_CLEAR} access_t;

  // the map is dense, so a register's index is its word address
  function automatic int register_index(logic [11:0] addr);
    return addr[11:2] < REGISTER_COUNT ? int'(addr[11:2]) : -1;
  endfunction

  function automatic logic [11:0] register_addr(int index);
    return 12'(index * 4);
  endfunction

  function automatic string register_name(int index);
    case (index)
      0:  return "CTRL";
      1:  return "CLEAR";
      2:  return "STATUS";
      3:  return "IRQ_STATUS";
      4:  return "IRQ_ENABLE";
      5:  return "MU";
      6:  return "DELTA";
      7:  return "SMOOTH";
      8:  return "DTD";
      9:  return "REF_MIN";
      10: return "SUPP";
      11: return "HOPS";
      12: return "ID";
      default: return "unmapped";
    endcase
  endfunction

  function automatic access_t register_access(int index);
    case (index)
      1:       return ACCESS_CLEAR;
      2:       return ACCESS_RO;
      3:       return ACCESS_RW1C;
      11, 12:  return ACCESS_RO;
      default: return ACCESS_RW;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      0:  return 32'h0000_0005;
      5:  return 32'h0000_0800;
      6:  return 32'h0000_0400;
      7:  return 32'h0000_0205;
      8:  return 32'h0202_0080;
      9:  return 32'h0000_0010;
      10: return 32'h1000_0000;
      12: return 32'h0AEC_0100;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // bits that hold a field
  function automatic logic [31:0] register_mask(int index);
    case (index)
      0:  return 32'h0000_0007;
      1:  return 32'h0000_0001;
      2:  return 32'hFFFF_00F1;
      3:  return 32'h0000_0003;
      4:  return 32'h0000_0003;
      5:  return 32'h0000_FFFF;
      7:  return 32'h0000_0F0F;
      8:  return 32'hFF0F_01FF;
      10: return 32'h7FFF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] IRQ_BURST    = 32'h0000_0001;
  localparam logic [31:0] IRQ_READY    = 32'h0000_0002;

  // what a hop's output frames must equal
  typedef enum int {EXPECT_A, EXPECT_B, EXPECT_EITHER} choice_t;

  localparam int HOP_LATENCY_LIMIT = 46080;
  // paced hops at least this far apart are held to the latency limit
  localparam int HOP_SPACING_CYCLES = 46000;
  localparam int MEASURED_HOP = 33;

  // a core reset or a clear, and READY's way to its interrupt
  localparam int CLEAR_CYCLES = 10752;
  localparam int READY_DELAY_CYCLES = 12;
  localparam int READY_SETTLE_PCLK = 20;

  // reads and writes of u_spec in one burst: each of its 512 words twice
  localparam int SPECTRA_ACCESSES = 1024;

  // SRAM accesses, counted at the pins of the kit's cells by the bound monitors
  localparam int SRAM_CELLS = 14;
  int monitors_bound = 0;
  int spectra_reads = 0;
  int spectra_writes = 0;
  int idle_enables = 0;

  function automatic bit is_spectra_memory(string path);
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_spec")
        return 1;
    return 0;
  endfunction

  // a 0x prefix forces hexadecimal; -1 marks text that is not a number
  function automatic longint parse_number(string text, bit hex_default);
    longint value = 0;
    int start = 0;
    bit hex = hex_default;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      hex = 1;
      start = 2;
    end
    if (text.len() <= start)
      return -1;
    for (int i = start; i < text.len(); i++) begin
      byte c = text[i];
      if (c == "_")
        continue;
      if (hex) begin
        if (c >= "0" && c <= "9")
          value = value * 16 + longint'(c - "0");
        else if (c >= "a" && c <= "f")
          value = value * 16 + longint'(c - "a" + 10);
        else if (c >= "A" && c <= "F")
          value = value * 16 + longint'(c - "A" + 10);
        else
          return -1;
      end
      else begin
        if (c >= "0" && c <= "9")
          value = value * 10 + longint'(c - "0");
        else
          return -1;
      end
    end
    return value;
  endfunction

  // a sample as the engine sees it, sat_16(rs(s, 8))
  function automatic longint sample16(logic [23:0] sample);
    longint value = longint'($signed(sample));
    value = (value + 128) >>> 8;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

endpackage
