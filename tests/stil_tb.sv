// STIL vector testbench

`timescale 1ps/1ps

module stil_tb;

  localparam int MAX_SIGNALS = 4096;
  localparam int REPORT_LIMIT = 40;

  // Ports
  reg          clk;
  reg          hclk;
  reg          rst_n;
  reg          hresetn;
  reg          init0_valid;
  reg          init1_valid;
  reg          init2_valid;
  reg          init3_valid;
  wire         init0_ready;
  wire         init1_ready;
  wire         init2_ready;
  wire         init3_ready;
  reg  [127:0] init0_data;
  reg  [127:0] init1_data;
  reg  [127:0] init2_data;
  reg  [127:0] init3_data;
  wire         egr_valid;
  reg          egr_ready;
  wire [255:0] egr_data;
  wire         egr_header;
  wire         egr_last;
  reg  [575:0] dma_in;
  wire [575:0] dma_out;
  reg          ahb_hsel;
  reg          ahb_hwrite;
  reg          ahb_hready;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  reg          tck;
  reg          trst_n;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  limmat_dcs dut (.*);

  // Port names, as the STIL signals name them
  typedef enum int {
    CLK, HCLK, RST_N, HRESETN, INIT0_VALID, INIT1_VALID, INIT2_VALID, INIT3_VALID,
    INIT0_DATA, INIT1_DATA, INIT2_DATA, INIT3_DATA, EGR_READY, DMA_IN, AHB_HSEL, AHB_HWRITE,
    AHB_HREADY, AHB_HADDR, AHB_HTRANS, AHB_HSIZE, AHB_HWDATA, TCK, TRST_N, TMS, TDI, SCAN_EN,
    SCAN_IN, INIT0_READY, INIT1_READY, INIT2_READY, INIT3_READY, EGR_VALID, EGR_DATA,
    EGR_HEADER, EGR_LAST, DMA_OUT, AHB_HREADYOUT, AHB_HRESP, AHB_HRDATA, TDO, SCAN_OUT
  } port_t;

  function automatic int port_width(port_t port);
    case (port)
      INIT0_DATA, INIT1_DATA, INIT2_DATA, INIT3_DATA: return 128;
      DMA_IN, DMA_OUT: return 576;
      EGR_DATA: return 256;
      AHB_HADDR: return 12;
      AHB_HTRANS: return 2;
      AHB_HSIZE: return 3;
      AHB_HWDATA, AHB_HRDATA: return 32;
      SCAN_IN, SCAN_OUT: return 16;
      default: return 1;
    endcase
  endfunction

  function automatic bit port_is_output(port_t port);
    return port >= INIT0_READY;
  endfunction

  task automatic drive(port_t port, int index, logic value);
    case (port)
      CLK: clk = value;
      HCLK: hclk = value;
      RST_N: rst_n = value;
      HRESETN: hresetn = value;
      INIT0_VALID: init0_valid = value;
      INIT1_VALID: init1_valid = value;
      INIT2_VALID: init2_valid = value;
      INIT3_VALID: init3_valid = value;
      INIT0_DATA: init0_data[index] = value;
      INIT1_DATA: init1_data[index] = value;
      INIT2_DATA: init2_data[index] = value;
      INIT3_DATA: init3_data[index] = value;
      EGR_READY: egr_ready = value;
      DMA_IN: dma_in[index] = value;
      AHB_HSEL: ahb_hsel = value;
      AHB_HWRITE: ahb_hwrite = value;
      AHB_HREADY: ahb_hready = value;
      AHB_HADDR: ahb_haddr[index] = value;
      AHB_HTRANS: ahb_htrans[index] = value;
      AHB_HSIZE: ahb_hsize[index] = value;
      AHB_HWDATA: ahb_hwdata[index] = value;
      TCK: tck = value;
      TRST_N: trst_n = value;
      TMS: tms = value;
      TDI: tdi = value;
      SCAN_EN: scan_en = value;
      SCAN_IN: scan_in[index] = value;
      default: $fatal(1, "stil: FAIL, %s is not an input", port.name());
    endcase
  endtask

  function automatic logic observe(port_t port, int index);
    case (port)
      INIT0_READY: return init0_ready;
      INIT1_READY: return init1_ready;
      INIT2_READY: return init2_ready;
      INIT3_READY: return init3_ready;
      EGR_VALID: return egr_valid;
      EGR_DATA: return egr_data[index];
      EGR_HEADER: return egr_header;
      EGR_LAST: return egr_last;
      DMA_OUT: return dma_out[index];
      AHB_HREADYOUT: return ahb_hreadyout;
      AHB_HRESP: return ahb_hresp;
      AHB_HRDATA: return ahb_hrdata[index];
      TDO: return tdo;
      SCAN_OUT: return scan_out[index];
      default: return 1'bx;
    endcase
  endfunction

  // Signals of the vector file
  port_t signal_port [MAX_SIGNALS];
  int    signal_bit [MAX_SIGNALS];
  string signal_name [MAX_SIGNALS];

  // Match a signal name to a port and bit
  task automatic map_signal(int index, string direction, string name);
    string base;
    int bit_index;
    int open_at;
    port_t port;
    bit found;
    base = name;
    bit_index = 0;
    open_at = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "[")
        open_at = i;
    if (open_at > 0) begin
      base = name.substr(0, open_at - 1);
      bit_index = name.substr(open_at + 1, name.len() - 2).atoi();
    end
    found = 0;
    port = port.first();
    forever begin
      if (port.name().tolower() == base) begin
        found = 1;
        break;
      end
      if (port == port.last())
        break;
      port = port.next();
    end
    if (!found)
      $fatal(1, "stil: FAIL, signal %s is not a port of limmat_dcs", name);
    if (bit_index >= port_width(port) || (open_at < 0) != (port_width(port) == 1))
      $fatal(1, "stil: FAIL, signal %s does not fit port %s", name, base);
    if ((direction == "out") != port_is_output(port))
      $fatal(1, "stil: FAIL, signal %s is %s, and the port is not", name, direction);
    signal_port[index] = port;
    signal_bit[index] = bit_index;
    signal_name[index] = name;
  endtask

  initial begin
    string vector_file;
    string kind;
    string direction;
    string name;
    string value;
    string cell_name;
    string note;
    int file;
    int signals;
    int index;
    int covered [port_t];
    port_t each_port;
    longint period;
    longint offset;
    longint cycle_start;
    longint cycle_end;
    int cycles;
    int strobes;
    int wrong;
    int expected_cycles;
    int expected_strobes;
    logic level;
    logic read;
    bit ended;

    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "stil: FAIL, no +vectors=FILE");
    file = $fopen(vector_file, "r");
    if (file == 0)
      $fatal(1, "stil: FAIL, cannot open %s", vector_file);

    // Map the signals and check that they cover every port bit once
    if ($fscanf(file, "%s %d", kind, signals) != 2 || kind != "signals" || signals > MAX_SIGNALS)
      $fatal(1, "stil: FAIL, %s does not begin with its signals", vector_file);
    for (int i = 0; i < signals; i++) begin
      if ($fscanf(file, "%s %d %s %s", kind, index, direction, name) != 4 || kind != "s" || index != i)
        $fatal(1, "stil: FAIL, signal line %0d of %s", i, vector_file);
      map_signal(index, direction, name);
      covered[signal_port[index]]++;
    end
    each_port = each_port.first();
    forever begin
      if (!covered.exists(each_port) || covered[each_port] != port_width(each_port))
        $fatal(1, "stil: FAIL, the signals cover %0d of the %0d bits of %s",
               covered.exists(each_port) ? covered[each_port] : 0, port_width(each_port), each_port.name().tolower());
      if (each_port == each_port.last())
        break;
      each_port = each_port.next();
    end
    $display("stil: %0d signals, every port bit of limmat_dcs once", signals);

    // Apply the cycles
    cycle_start = 0;
    cycle_end = 0;
    cycles = 0;
    strobes = 0;
    wrong = 0;
    ended = 0;
    note = "start";
    while (!ended) begin
      if ($fscanf(file, "%s", kind) != 1)
        $fatal(1, "stil: FAIL, %s ends without its end line", vector_file);
      case (kind)
        "p": begin
          void'($fscanf(file, "%d", period));
          #(cycle_end - $time);
          cycle_start = cycle_end;
          cycle_end = cycle_start + period;
          cycles++;
        end
        "d": begin
          void'($fscanf(file, "%d %d %s", offset, index, value));
          #(cycle_start + offset - $time);
          case (value)
            "0": level = 1'b0;
            "1": level = 1'b1;
            "z": level = 1'bz;
            default: level = 1'bx;
          endcase
          drive(signal_port[index], signal_bit[index], level);
        end
        "e": begin
          void'($fscanf(file, "%d %d %s %s", offset, index, value, cell_name));
          #(cycle_start + offset - $time);
          read = observe(signal_port[index], signal_bit[index]);
          strobes++;
          if (read !== (value == "1" ? 1'b1 : value == "0" ? 1'b0 : 1'bz)) begin
            wrong++;
            if (wrong <= REPORT_LIMIT)
              $display("stil: cycle %0d at %0t ps, %s, %s (%s) expected %s, read %b, wrong", cycles, $time,
                       note, signal_name[index], cell_name, value, read);
          end
        end
        "n": begin
          void'($fgets(note, file));
          note = note.substr(1, note.len() - 2);
          $display("stil: %s", note);
        end
        "end": begin
          void'($fscanf(file, "%d %d", expected_cycles, expected_strobes));
          #(cycle_end - $time);
          ended = 1;
        end
        default:
          $fatal(1, "stil: FAIL, line kind '%s' after cycle %0d", kind, cycles);
      endcase
    end
    $fclose(file);

    if (cycles != expected_cycles || strobes != expected_strobes)
      $error("stil: FAIL, %0d cycles and %0d strobes applied of %0d and %0d", cycles, strobes,
             expected_cycles, expected_strobes);
    else if (wrong > 0 || strobes == 0)
      $error("stil: FAIL, %0d of %0d strobes wrong in %0d cycles", wrong, strobes, cycles);
    else
      $display("stil: PASS, %0d strobes in %0d cycles (%0t ns)", strobes, cycles, $time / 1000);
    $finish;
  end

endmodule
