// ============================================================================
// reset_checks.svh : unknown-value checks shared by the reset benches
// ============================================================================

localparam int WIDEST = 2048;

typedef logic [WIDEST-1:0] wide_t;

string port_names [$];
string port_kind  [string];
int    port_width [string];
int    unknown_cycles [string];
int    unknown_valid  [string];
int    first_cycle    [string];
int    first_bit      [string];
int    busy_cycles    [string];
int    allowed_cycles [string];
wide_t allowed_lanes  [string];

int    checked_cycles;
int    unknown_at_start = -1;

// The first sample, before any clock edge, shows whether the run starts from
// X: a netlist whose registers start known would hide every missing reset.
function automatic void start_sample(wide_t value);
  if (unknown_at_start < 0) begin
    unknown_at_start = 0;
    for (int i = 0; i < WIDEST; i++) begin
      if ($isunknown(value[i])) unknown_at_start++;
    end
  end
endfunction

function automatic void enrol(string name, string kind, int width);
  if (!port_kind.exists(name)) begin
    port_names.push_back(name);
    port_kind[name]      = kind;
    port_width[name]     = width;
    unknown_cycles[name] = 0;
    unknown_valid[name]  = 0;
    first_cycle[name]    = -1;
    first_bit[name]      = -1;
    busy_cycles[name]    = 0;
    allowed_cycles[name] = 0;
    allowed_lanes[name]  = '0;
  end
endfunction

function automatic int lowest_unknown(wide_t value, int width);
  for (int i = 0; i < width; i++) begin
    if ($isunknown(value[i])) return i;
  end
  return -1;
endfunction

// A control output must be 0 or 1 in every checked cycle. An idle one must
// also stay low, since no request is presented.
function automatic void control(string name, wide_t value, int width, bit idle, int cycle);
  int bit_index;
  enrol(name, idle ? "control, idle low" : "control", width);
  bit_index = lowest_unknown(value, width);
  if (bit_index >= 0) begin
    unknown_cycles[name]++;
    if (first_cycle[name] < 0) begin
      first_cycle[name] = cycle;
      first_bit[name]   = bit_index;
    end
  end else if (idle && (value & ((wide_t'(1) << width) - 1)) != 0) begin
    busy_cycles[name]++;
    if (first_cycle[name] < 0) first_cycle[name] = cycle;
  end
endfunction

// A data output is split into lanes, one for each bit of its valid. A lane
// may be unknown only while its valid is low, and only where the caller marks
// the output undefined in that state.
function automatic void data(string name, wide_t value, int width, wide_t valid, int lanes, bit undefined,
                             int cycle);
  int lane_width = width / lanes;
  enrol(name, undefined ? "data, undefined" : "data", width);
  for (int lane = 0; lane < lanes; lane++) begin
    for (int i = lane * lane_width; i < (lane + 1) * lane_width; i++) begin
      if ($isunknown(value[i])) begin
        if (undefined && valid[lane] === 1'b0) begin
          allowed_cycles[name]++;
          allowed_lanes[name][lane] = 1'b1;
          break;
        end
        unknown_cycles[name]++;
        if (valid[lane] !== 1'b0) unknown_valid[name]++;
        if (first_cycle[name] < 0) begin
          first_cycle[name] = cycle;
          first_bit[name]   = i;
        end
        break;
      end
    end
  end
endfunction

function automatic string lanes_text(wide_t lanes);
  string text = "";
  for (int i = 0; i < WIDEST; i++) begin
    if (lanes[i]) text = {text, text == "" ? "" : " ", $sformatf("%0d", i)};
  end
  return text;
endfunction

function automatic int report(string level);
  int failures = 0;
  $display("reset: %s, %0d control bits unknown before the first clock edge", level, unknown_at_start);
  if (unknown_at_start <= 0) begin
    failures++;
    $error("reset: %s control outputs are known before the first clock edge, so the run did not start from X",
           level);
  end
  $display("reset: %s, %0d checked cycles; unknown counts are lane-cycles", level, checked_cycles);
  $display("reset: %18s %6s %17s %9s %11s %10s %6s  %s", "port", "width", "kind", "unknown", "valid high",
           "undefined", "busy", "result");
  foreach (port_names[n]) begin
    string name = port_names[n];
    bit good = unknown_cycles[name] == 0 && busy_cycles[name] == 0;
    $display("reset: %18s %6d %17s %9d %11d %10d %6d  %s", name, port_width[name], port_kind[name],
             unknown_cycles[name], unknown_valid[name], allowed_cycles[name], busy_cycles[name],
             good ? "pass" : "FAIL");
    if (allowed_cycles[name] != 0) begin
      $display("reset: %18s undefined while its valid was low in lanes %s", name, lanes_text(allowed_lanes[name]));
    end
    if (!good) begin
      failures++;
      if (unknown_cycles[name] != 0) begin
        $error("reset: %s output %s is unknown in %0d cycles after the reset has acted, first bit %0d at cycle %0d",
               level, name, unknown_cycles[name], first_bit[name], first_cycle[name]);
      end else begin
        $error("reset: %s output %s is high in %0d idle cycles, first at cycle %0d",
               level, name, busy_cycles[name], first_cycle[name]);
      end
    end
  end
  return failures;
endfunction
