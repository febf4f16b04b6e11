// Stimulus file player: one checking pass over the file, then a frame reader per port.
`timescale 1ps/1fs
package stimulus_pkg;

  import trace_pkg::*;

  localparam int  STIM_PORTS       = 8;
  localparam int  STIM_MAX_BYTES   = 16384;
  localparam int  STIM_MAX_TOKENS  = 8;
  localparam real STIM_MAX_PPM     = 100.0;
  localparam real STIM_CUT_STOP_NS = 20000.0; // receive clock stop after a cut=K frame
  localparam real STIM_BYTE_NS     = 8.0;

  localparam int HOST_WRITE     = 0;
  localparam int HOST_READ      = 1;
  localparam int HOST_WAITREADY = 2;
  localparam int HOST_COUNTER   = 3;
  localparam int HOST_WAITBANK  = 4;
  localparam int HOST_WAITDELAY = 5;
  localparam int HOST_RXCENTRE  = 6;
  localparam int HOST_INJECT    = 7;
  localparam int STIM_INJECT_MAX = 1520;      // bytes, 380 words of INJECT_WINDOW
  localparam int STIM_MAX_SKEW  = 4000;        // ps, either sign

  localparam byte unsigned CHAR_TAB   = 8'h09;
  localparam byte unsigned CHAR_LF    = 8'h0a;
  localparam byte unsigned CHAR_CR    = 8'h0d;
  localparam byte unsigned CHAR_SPACE = 8'h20;
  localparam byte unsigned CHAR_HASH  = 8'h23;
  localparam byte unsigned CHAR_PLUS  = 8'h2b;
  localparam byte unsigned CHAR_COMMA = 8'h2c;
  localparam byte unsigned CHAR_COLON = 8'h3a;
  localparam byte unsigned CHAR_MINUS = 8'h2d;
  localparam byte unsigned CHAR_DOT   = 8'h2e;
  localparam byte unsigned CHAR_ZERO  = 8'h30;
  localparam byte unsigned CHAR_NINE  = 8'h39;
  localparam byte unsigned CHAR_UPPER_A = 8'h41;
  localparam byte unsigned CHAR_UPPER_F = 8'h46;
  localparam byte unsigned CHAR_UPPER_X = 8'h58;
  localparam byte unsigned CHAR_LOWER_A = 8'h61;
  localparam byte unsigned CHAR_LOWER_F = 8'h66;
  localparam byte unsigned CHAR_LOWER_X = 8'h78;

  // WHOLE-FILE SETTINGS AND EVENTS
  string  stim_path;
  string  stim_case_name = "";
  longint stim_seed      = 0;
  bit     stim_loaded    = 1'b0;
  bit     stim_have_end  = 1'b0;
  real    stim_end_at    = 0.0;        // ns
  real    stim_last_busy = 0.0;        // ns, estimated end of the last frame on any port
  real    stim_ppm         [STIM_PORTS];
  real    stim_drift       [STIM_PORTS];
  int     stim_frame_total [STIM_PORTS];
  real    stim_busy        [STIM_PORTS];  // ns, estimated end of the port's last frame
  real    stim_latest      [STIM_PORTS];  // ns, latest frame AT

  int     stim_stop_port   [$];
  real    stim_stop_at     [$];
  real    stim_stop_length [$];

  real    stim_reset_at     [$];
  real    stim_reset_length [$];
  real    stim_pll_at       [$];
  real    stim_pll_length   [$];

  int     host_kind    [$];
  real    host_at      [$];
  int     host_address [$];
  longint host_value   [$];
  bit     host_any     [$];
  bit     host_final   [$];
  bit     host_exact   [$];
  int     host_line    [$];
  string  host_bytes   [$];    // frame of an inject, hexadecimal

  // CONTROL PLANE
  bit     stim_controlplane = 1'b0;
  real    stim_poll_ns      = 0.0;
  bit     stim_answer       = 1'b0;
  logic [47:0] stim_port_mac [STIM_PORTS];
  int unsigned router_address [$];
  int     router_port    [$];

  // FRAME READERS
  bit           stim_port_done [STIM_PORTS];   // every frame and clock stop has been played
  int           frame_fd     [STIM_PORTS];
  bit           frame_done   [STIM_PORTS];
  int           frame_index  [STIM_PORTS];
  real          frame_at     [STIM_PORTS];   // ns
  int           frame_rxer   [STIM_PORTS];   // byte with RX_ER, -1 for none
  int           frame_cut    [STIM_PORTS];   // last byte before the clock stops, -1 for none
  bit           frame_windowed [STIM_PORTS]; // the frame has a skew flag
  real          frame_skew   [STIM_PORTS];   // ps, data later than RXC
  int           frame_length [STIM_PORTS];
  byte unsigned frame_data   [STIM_PORTS][STIM_MAX_BYTES];

  // TOKENIZER
  string tok_text;
  int    tok_count;
  int    tok_first [STIM_MAX_TOKENS + 1];
  int    tok_last  [STIM_MAX_TOKENS + 1];

  function automatic bit is_blank(input byte unsigned c);
    return c == CHAR_SPACE || c == CHAR_TAB || c == CHAR_CR || c == CHAR_LF;
  endfunction

  // Splits at most limit tokens off the front and stops at a comment.
  function automatic void split(input string text, input int limit);
    int length;
    int i;
    byte unsigned c;
    tok_text  = text;
    tok_count = 0;
    length    = text.len();
    i         = 0;
    while (i < length && tok_count < limit) begin
      c = text[i];
      if (c == CHAR_HASH) break;
      if (is_blank(c)) begin
        i++;
        continue;
      end
      tok_first[tok_count] = i;
      while (i < length) begin
        c = text[i];
        if (is_blank(c) || c == CHAR_HASH) break;
        i++;
      end
      tok_last[tok_count] = i - 1;
      tok_count++;
    end
  endfunction

  function automatic string token(input int index);
    return tok_text.substr(tok_first[index], tok_last[index]);
  endfunction

  // NUMBERS
  function automatic int hex_digit(input byte unsigned c);
    if (c >= CHAR_ZERO && c <= CHAR_NINE)       return int'(c) - int'(CHAR_ZERO);
    if (c >= CHAR_LOWER_A && c <= CHAR_LOWER_F) return int'(c) - int'(CHAR_LOWER_A) + 10;
    if (c >= CHAR_UPPER_A && c <= CHAR_UPPER_F) return int'(c) - int'(CHAR_UPPER_A) + 10;
    return -1;
  endfunction

  function automatic bit is_hex_prefix(input string text, input int at);
    return text.len() > at + 2 && text[at] == CHAR_ZERO &&
           (text[at + 1] == CHAR_LOWER_X || text[at + 1] == CHAR_UPPER_X);
  endfunction

  // Numbers are returned with number_ok telling whether the text was one.
  bit number_ok;

  // Decimal, or hexadecimal after 0x, with an optional sign.
  function automatic longint to_integer(input string text);
    int     i;
    int     digit;
    bit     negative;
    longint value;
    value     = 0;
    negative  = 1'b0;
    i         = 0;
    number_ok = 1'b0;
    if (text.len() == 0) return 0;
    if (text[0] == CHAR_MINUS || text[0] == CHAR_PLUS) begin
      negative = text[0] == CHAR_MINUS;
      i = 1;
    end
    if (is_hex_prefix(text, i)) begin
      if (text.len() - i - 2 > 16) return 0;
      for (int k = i + 2; k < text.len(); k++) begin
        digit = hex_digit(text[k]);
        if (digit < 0) return 0;
        value = value * 16 + longint'(digit);
      end
    end else begin
      if (text.len() == i || text.len() - i > 18) return 0;
      for (int k = i; k < text.len(); k++) begin
        if (text[k] < CHAR_ZERO || text[k] > CHAR_NINE) return 0;
        value = value * 10 + longint'(text[k]) - longint'(CHAR_ZERO);
      end
    end
    number_ok = 1'b1;
    return negative ? -value : value;
  endfunction

  // Decimal with an optional fraction, or an integer in either base.
  function automatic real to_real(input string text);
    int     i;
    bit     negative;
    bit     digits;
    real    scale;
    real    value;
    longint whole;
    value     = 0.0;
    negative  = 1'b0;
    digits    = 1'b0;
    i         = 0;
    number_ok = 1'b0;
    if (text.len() == 0) return 0.0;
    if (text[0] == CHAR_MINUS || text[0] == CHAR_PLUS) begin
      negative = text[0] == CHAR_MINUS;
      i = 1;
    end
    if (is_hex_prefix(text, i)) begin
      whole = to_integer(text);
      return real'(whole);
    end
    while (i < text.len() && text[i] >= CHAR_ZERO && text[i] <= CHAR_NINE) begin
      value  = value * 10.0 + real'(text[i] - CHAR_ZERO);
      digits = 1'b1;
      i++;
    end
    if (i < text.len() && text[i] == CHAR_DOT) begin
      i++;
      scale = 0.1;
      while (i < text.len() && text[i] >= CHAR_ZERO && text[i] <= CHAR_NINE) begin
        value  = value + scale * real'(text[i] - CHAR_ZERO);
        scale  = scale / 10.0;
        digits = 1'b1;
        i++;
      end
    end
    number_ok = digits && i == text.len();
    return negative ? -value : value;
  endfunction

  // Hex byte string of token index into the port's frame buffer, or only
  // checked when port is negative. Returns the length, or -1.
  function automatic int decode_bytes(input int index, input int port);
    int first;
    int count;
    int high;
    int low;
    first = tok_first[index];
    count = tok_last[index] - first + 1;
    if (count % 2 != 0 || count / 2 > STIM_MAX_BYTES) return -1;
    for (int k = 0; k < count / 2; k++) begin
      high = hex_digit(tok_text[first + 2*k]);
      low  = hex_digit(tok_text[first + 2*k + 1]);
      if (high < 0 || low < 0) return -1;
      if (port >= 0) frame_data[port][k] = byte'(high * 16 + low);
    end
    return count / 2;
  endfunction

  // Six hexadecimal bytes with colons, into mac_value.
  logic [47:0] mac_value;

  function automatic bit decode_mac(input string text);
    int high;
    int low;
    mac_value = '0;
    if (text.len() != 17) return 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (k > 0 && text[3*k - 1] != CHAR_COLON) return 1'b0;
      high = hex_digit(text[3*k]);
      low  = hex_digit(text[3*k + 1]);
      if (high < 0 || low < 0) return 1'b0;
      mac_value = {mac_value[39:0], 4'(high), 4'(low)};
    end
    return 1'b1;
  endfunction

  // Dotted IPv4 address, into address_value.
  int unsigned address_value;

  function automatic bit decode_address(input string text);
    int part;
    int parts;
    int digits;
    address_value = 0;
    part   = 0;
    parts  = 0;
    digits = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == CHAR_DOT) begin
        if (digits == 0 || part > 255) return 1'b0;
        address_value = address_value << 8 | part;
        parts++;
        part   = 0;
        digits = 0;
      end else if (text[k] >= CHAR_ZERO && text[k] <= CHAR_NINE && digits < 3) begin
        part = part * 10 + int'(text[k]) - int'(CHAR_ZERO);
        digits++;
      end else begin
        return 1'b0;
      end
    end
    return parts == 4;
  endfunction

  // Frame flags: "-" or a comma-separated list, decoded into flag_rxer,
  // flag_cut and flag_skew. Returns an empty string or the complaint.
  int flag_rxer;
  int flag_cut;
  bit flag_windowed;
  int flag_skew;

  function automatic string decode_flags(input string text);
    int     start;
    int     stop;
    string  item;
    longint value;
    flag_rxer     = -1;
    flag_cut      = -1;
    flag_windowed = 1'b0;
    flag_skew     = 0;
    if (text == "-") return "";
    start = 0;
    while (start <= text.len()) begin
      stop = start;
      while (stop < text.len() && text[stop] != CHAR_COMMA) stop++;
      if (stop == start) return "empty flag";
      item = text.substr(start, stop - 1);
      if (item == "lat" || item == "hold" || item == "garble=maybe" || item == "garble=sure" || item == "counted") begin
      end else if (item.len() > 5 && item.substr(0, 4) == "skew=") begin
        value = to_integer(item.substr(5, item.len() - 1));
        if (!number_ok || value < -longint'(STIM_MAX_SKEW) || value > longint'(STIM_MAX_SKEW)) return {"bad flag ", item};
        flag_windowed = 1'b1;
        flag_skew     = int'(value);
      end else if (item.len() > 5 && item.substr(0, 4) == "rxer=") begin
        value = to_integer(item.substr(5, item.len() - 1));
        if (!number_ok || value < 0) return {"bad flag ", item};
        flag_rxer = int'(value);
      end else if (item.len() > 4 && item.substr(0, 3) == "cut=") begin
        value = to_integer(item.substr(4, item.len() - 1));
        if (!number_ok || value < 0) return {"bad flag ", item};
        flag_cut = int'(value);
      end else begin
        return {"unknown flag ", item};
      end
      start = stop + 1;
    end
    return "";
  endfunction

  // CHECKING PASS
  function automatic void fail_line(input int number, input string text);
    trace_error($sformatf("stimulus line %0d: %s", number, text));
  endfunction

  // Field checks: each returns its value and clears fields_ok when the
  // field is not what the line needs.
  bit fields_ok;

  function automatic int get_port(input int index);
    longint value;
    value     = to_integer(token(index));
    fields_ok = fields_ok && number_ok && value >= 0 && value < longint'(STIM_PORTS);
    return int'(value);
  endfunction

  function automatic real get_real(input int index);
    real value;
    value     = to_real(token(index));
    fields_ok = fields_ok && number_ok;
    return value;
  endfunction

  function automatic real get_time(input int index);
    real value;
    value     = to_real(token(index));
    fields_ok = fields_ok && number_ok && value >= 0.0;
    return value;
  endfunction

  function automatic real get_length(input int index);
    real value;
    value     = to_real(token(index));
    fields_ok = fields_ok && number_ok && value > 0.0;
    return value;
  endfunction

  function automatic longint get_register(input int index, input longint limit);
    longint value;
    value     = to_integer(token(index));
    fields_ok = fields_ok && number_ok && value >= 0 && value <= limit;
    return value;
  endfunction

  function automatic void get_word(input int index, input string word);
    fields_ok = fields_ok && token(index) == word;
  endfunction

  function automatic void check_host(input int number, input bit end_seen);
    real    at;
    int     kind;
    longint address;
    longint value;
    bit     any;
    bit     exact;
    int     first;   // token of the operation
    int     length;
    string  operation;
    string  bytes;
    bytes     = "";
    address   = 0;
    value     = 0;
    any       = 1'b0;
    kind      = HOST_WRITE;
    fields_ok = tok_count >= 3;
    if (!fields_ok) begin
      fail_line(number, "host needs AT and an operation");
      return;
    end
    at        = get_time(1);
    exact     = tok_count >= 4 && token(2) == "exact";
    first     = exact ? 3 : 2;
    operation = token(first);
    if (exact && operation != "write" && operation != "read") begin
      fail_line(number, "only a read or a write can be placed exactly");
      return;
    end
    if (operation == "write") begin
      fields_ok = fields_ok && tok_count == first + 3;
      if (fields_ok) begin
        address = get_register(first + 1, 64'hffff);
        value   = get_register(first + 2, 64'hffffffff);
      end
      if (!fields_ok) fail_line(number, "expected host AT [exact] write ADDR DATA");
    end else if (operation == "read") begin
      kind      = HOST_READ;
      fields_ok = fields_ok && tok_count == first + 3;
      if (fields_ok) begin
        address = get_register(first + 1, 64'hffff);
        any     = token(first + 2) == "any";
        if (!any) value = get_register(first + 2, 64'hffffffff);
      end
      if (!fields_ok) fail_line(number, "expected host AT [exact] read ADDR EXPECT");
    end else if (operation == "waitready") begin
      kind      = HOST_WAITREADY;
      fields_ok = fields_ok && tok_count == 3;
      if (!fields_ok) fail_line(number, "expected host AT waitready");
    end else if (operation == "waitbank") begin
      kind      = HOST_WAITBANK;
      fields_ok = fields_ok && tok_count == 4;
      if (fields_ok) address = get_register(3, 1);
      if (!fields_ok) fail_line(number, "expected host AT waitbank BANK with BANK 0 or 1");
    end else if (operation == "waitdelay") begin
      kind      = HOST_WAITDELAY;
      fields_ok = fields_ok && tok_count == 4;
      if (fields_ok) address = get_register(3, longint'(STIM_PORTS) - 1);
      if (!fields_ok) fail_line(number, "expected host AT waitdelay PORT");
    end else if (operation == "rxcentre") begin
      kind      = HOST_RXCENTRE;
      fields_ok = fields_ok && tok_count == 6;
      if (fields_ok) begin
        address = get_register(3, longint'(STIM_PORTS) - 1);
        value   = get_register(4, 127) | get_register(5, 127) << 8;
      end
      if (!fields_ok) fail_line(number, "expected host AT rxcentre PORT LOW HIGH with taps 0 to 127");
    end else if (operation == "inject") begin
      kind      = HOST_INJECT;
      fields_ok = fields_ok && tok_count == 6;
      if (fields_ok) begin
        address = longint'(get_port(3));
        value   = get_register(4, 1);
        length  = decode_bytes(5, -1);
        fields_ok = fields_ok && length > 0 && length <= STIM_INJECT_MAX;
      end
      if (!fields_ok) begin
        fail_line(number, $sformatf("expected host AT inject PORT CLASS BYTES with 1 to %0d bytes",
                                    STIM_INJECT_MAX));
        return;
      end
      bytes = token(5);
    end else if (operation == "counter") begin
      kind      = HOST_COUNTER;
      fields_ok = fields_ok && tok_count == 4;
      if (fields_ok) address = get_register(3, 8191);
      if (!fields_ok) fail_line(number, "expected host AT counter N");
    end else begin
      fail_line(number, {"unknown host operation ", operation});
      return;
    end
    host_kind.push_back(kind);
    host_at.push_back(at);
    host_address.push_back(int'(address));
    host_value.push_back(value);
    host_any.push_back(any);
    host_final.push_back(end_seen);
    host_exact.push_back(exact);
    host_line.push_back(number);
    host_bytes.push_back(bytes);
  endfunction

  function automatic void check_frame(input int number);
    int    port;
    int    length;
    real   at;
    string complaint;
    fields_ok = tok_count == 5;
    if (fields_ok) begin
      port = get_port(1);
      at   = get_time(2);
    end
    if (!fields_ok) begin
      fail_line(number, "expected frame PORT AT FLAGS BYTES");
      return;
    end
    complaint = decode_flags(token(3));
    if (complaint != "") begin
      fail_line(number, complaint);
      return;
    end
    length = decode_bytes(4, -1);
    if (length <= 0) begin
      fail_line(number, $sformatf("BYTES must be 1 to %0d bytes of hexadecimal pairs", STIM_MAX_BYTES));
      return;
    end
    if (flag_rxer >= length || flag_cut >= length) begin
      fail_line(number, "flag names a byte past the end of the frame");
      return;
    end
    stim_frame_total[port]++;
    if (at > stim_latest[port]) stim_latest[port] = at;
    if (at > stim_busy[port]) stim_busy[port] = at;
    stim_busy[port] += (length + 20) * STIM_BYTE_NS * 1.001;
    if (flag_cut >= 0) stim_busy[port] += STIM_CUT_STOP_NS;
  endfunction

  function automatic void stim_load(input string path);
    int     fd;
    int     number;
    int     port;
    bit     seen_case;
    string  line;
    string  keyword;
    real    value;
    real    length;
    longint seed;

    stim_path = path;
    for (int p = 0; p < STIM_PORTS; p++) begin
      stim_ppm[p]         = 0.0;
      stim_drift[p]       = 0.0;
      stim_frame_total[p] = 0;
      stim_busy[p]        = 0.0;
      stim_latest[p]      = 0.0;
      stim_port_done[p]   = 1'b0;
      stim_port_mac[p]    = '0;
      frame_fd[p]         = 0;
      frame_done[p]       = 1'b0;
      frame_index[p]      = -1;
    end

    fd = $fopen(path, "r");
    if (fd == 0) begin
      trace_error({"cannot read the stimulus file ", path});
      return;
    end

    number    = 0;
    seen_case = 1'b0;
    while ($fgets(line, fd) != 0) begin
      number++;
      split(line, STIM_MAX_TOKENS + 1);
      if (tok_count == 0) continue;
      if (tok_count > STIM_MAX_TOKENS) begin
        fail_line(number, "too many fields");
        continue;
      end
      keyword = token(0);
      if (!seen_case && keyword != "case") begin
        fail_line(number, "the first line must be case NAME SEED");
        seen_case = 1'b1;
      end

      if (keyword == "case") begin
        fields_ok = tok_count == 3;
        if (fields_ok) seed = to_integer(token(2));
        if (seen_case) fail_line(number, "a second case line");
        else if (!fields_ok || !number_ok) fail_line(number, "expected case NAME SEED");
        else begin
          stim_case_name = token(1);
          stim_seed      = seed;
        end
        seen_case = 1'b1;

      end else if (keyword == "ppm") begin
        fields_ok = tok_count == 3;
        if (fields_ok) begin
          port  = get_port(1);
          value = get_real(2);
        end
        if (!fields_ok) fail_line(number, "expected ppm PORT PPM");
        else if (value > STIM_MAX_PPM || value < -STIM_MAX_PPM) fail_line(number, "offset beyond 100 ppm");
        else stim_ppm[port] = value;

      end else if (keyword == "drift") begin
        fields_ok = tok_count == 3;
        if (fields_ok) begin
          port  = get_port(1);
          value = get_real(2);
        end
        if (!fields_ok) fail_line(number, "expected drift PORT PPM_PER_MS");
        else stim_drift[port] = value;

      end else if (keyword == "host") begin
        check_host(number, stim_have_end);

      end else if (keyword == "frame") begin
        check_frame(number);

      end else if (keyword == "clock") begin
        fields_ok = tok_count == 5;
        if (fields_ok) begin
          port   = get_port(1);
          value  = get_time(2);
          get_word(3, "stop");
          length = get_length(4);
        end
        if (!fields_ok) begin
          fail_line(number, "expected clock PORT AT stop NS");
        end else begin
          stim_stop_port.push_back(port);
          stim_stop_at.push_back(value);
          stim_stop_length.push_back(length);
          if (value + length > stim_busy[port]) stim_busy[port] = value + length;
        end

      end else if (keyword == "boardreset") begin
        fields_ok = tok_count == 3;
        if (fields_ok) begin
          value  = get_time(1);
          length = get_length(2);
        end
        if (!fields_ok) begin
          fail_line(number, "expected boardreset AT NS");
        end else begin
          stim_reset_at.push_back(value);
          stim_reset_length.push_back(length);
        end

      end else if (keyword == "pll") begin
        fields_ok = tok_count == 4;
        if (fields_ok) begin
          value  = get_time(1);
          get_word(2, "unlock");
          length = get_length(3);
        end
        if (!fields_ok) begin
          fail_line(number, "expected pll AT unlock NS");
        end else begin
          stim_pll_at.push_back(value);
          stim_pll_length.push_back(length);
        end

      end else if (keyword == "end") begin
        fields_ok = tok_count == 2;
        if (fields_ok) value = get_time(1);
        if (stim_have_end) fail_line(number, "a second end line");
        else if (!fields_ok) fail_line(number, "expected end AT");
        else begin
          stim_have_end = 1'b1;
          stim_end_at   = value;
        end

      end else if (keyword == "route" || keyword == "dscp") begin
        if (tok_count != 4) fail_line(number, {"expected four fields on a ", keyword, " line"});
      end else if (keyword == "nexthop") begin
        if (tok_count != 5 && !(tok_count == 6 && token(5) == "host"))
          fail_line(number, "expected nexthop BANK INDEX PORT MAC [host]");
      end else if (keyword == "portmac") begin
        fields_ok = tok_count == 3;
        if (fields_ok) port = get_port(1);
        if (!fields_ok || !decode_mac(token(2))) fail_line(number, "expected portmac PORT MAC");
        else stim_port_mac[port] = mac_value;

      end else if (keyword == "routeraddr") begin
        fields_ok = tok_count == 3;
        if (fields_ok) port = get_port(2);
        if (!fields_ok || !decode_address(token(1))) begin
          fail_line(number, "expected routeraddr A.B.C.D PORT");
        end else begin
          router_address.push_back(address_value);
          router_port.push_back(port);
        end

      end else if (keyword == "controlplane") begin
        fields_ok = tok_count == 3;
        if (fields_ok) begin
          length = get_length(1);
          value  = real'(get_register(2, 1));
        end
        if (stim_controlplane) fail_line(number, "a second controlplane line");
        else if (!fields_ok) fail_line(number, "expected controlplane POLL_NS ANSWER with ANSWER 0 or 1");
        else begin
          stim_controlplane = 1'b1;
          stim_poll_ns      = length;
          stim_answer       = value != 0.0;
        end

      end else begin
        fail_line(number, {"unknown line ", keyword});
      end
    end
    $fclose(fd);

    if (number == 0 || !seen_case) trace_error({"stimulus file is empty: ", path});
    if (!stim_have_end) trace_error("stimulus has no end line");

    // Host operations at or after the end wait for the drain.
    for (int i = 0; i < host_kind.size(); i++)
      if (stim_have_end && host_at[i] >= stim_end_at) host_final[i] = 1'b1;

    for (int p = 0; p < STIM_PORTS; p++) begin
      if (stim_have_end && stim_frame_total[p] > 0 && stim_latest[p] > stim_end_at)
        trace_error($sformatf("stimulus has a frame for port %0d after the end at %0.3f ns", p, stim_end_at));
      if (stim_busy[p] > stim_last_busy) stim_last_busy = stim_busy[p];
    end
    stim_loaded = 1'b1;
  endfunction

  function automatic int host_count();
    return host_kind.size();
  endfunction

  function automatic int stop_count();
    return stim_stop_port.size();
  endfunction

  function automatic int reset_count();
    return stim_reset_at.size();
  endfunction

  function automatic int pll_count();
    return stim_pll_at.size();
  endfunction

  // Hexadecimal byte string into hex_data; returns the length, or -1.
  byte unsigned hex_data [STIM_MAX_BYTES];

  function automatic int hex_to_bytes(input string text);
    int high;
    int low;
    if (text.len() % 2 != 0 || text.len() / 2 > STIM_MAX_BYTES) return -1;
    for (int k = 0; k < text.len() / 2; k++) begin
      high = hex_digit(text[2*k]);
      low  = hex_digit(text[2*k + 1]);
      if (high < 0 || low < 0) return -1;
      hex_data[k] = byte'(high * 16 + low);
    end
    return text.len() / 2;
  endfunction

  // PORT READER
  // Each port reads the file on its own handle and keeps one frame, so a
  // long line-rate file is never held in memory.
  function automatic bit stim_next_frame(input int port);
    string  line;
    string  complaint;
    longint value;
    if (frame_done[port]) return 1'b0;
    if (frame_fd[port] == 0) begin
      frame_fd[port] = $fopen(stim_path, "r");
      if (frame_fd[port] == 0) begin
        trace_error({"cannot read the stimulus file ", stim_path});
        frame_done[port] = 1'b1;
        return 1'b0;
      end
    end
    while ($fgets(line, frame_fd[port]) != 0) begin
      split(line, 2);
      if (tok_count < 2 || tok_last[0] - tok_first[0] != 4 || token(0) != "frame") continue;
      value = to_integer(token(1));
      if (!number_ok || value != longint'(port)) continue;
      split(line, STIM_MAX_TOKENS + 1);
      frame_index[port]++;
      frame_at[port]     = to_real(token(2));
      complaint          = decode_flags(token(3));
      frame_rxer[port]   = flag_rxer;
      frame_cut[port]    = flag_cut;
      frame_windowed[port] = flag_windowed;
      frame_skew[port]     = real'(flag_skew);
      frame_length[port] = decode_bytes(4, port);
      if (complaint != "" || frame_length[port] <= 0) begin
        trace_error($sformatf("port %0d frame %0d could not be read back", port, frame_index[port]));
        continue;
      end
      return 1'b1;
    end
    $fclose(frame_fd[port]);
    frame_done[port] = 1'b1;
    return 1'b0;
  endfunction

endpackage
