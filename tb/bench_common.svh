// Failure reporting, random numbers and case files

// The bench changes its outputs this long after the clock edge that it
// acted on, because a change made at the edge itself can reach the design's
// flip-flops at that same edge in some simulators
localparam real DRIVE_NS = 0.1;

int errors = 0;
int reports_checked = 0;
longint cov_accepted = 0;
longint rpt_accepted = 0;
int unsigned rng_state = 32'h1;
longint clk_cycle = 0;
longint hclk_cycle = 0;

always @(posedge clk)
  clk_cycle <= clk_cycle + 1;

always @(posedge hclk)
  hclk_cycle <= hclk_cycle + 1;

function automatic string now();
  return $sformatf("%.3f ns", $realtime);
endfunction

// Failures are queued with their time and printed by one process, so the
// many call sites stay small. The run goes on so that later checks still
// report, and stops early once the count is hopeless.
string failures [$];
int failures_printed = 0;

task automatic fail(input string message);
  errors++;
  failures.push_back($sformatf("ERROR %s [%s] %s", now(), test, message));
endtask

initial begin
  forever begin
    wait (failures.size() != 0);
    while (failures.size() != 0) begin
      failures_printed++;
      if (failures_printed <= 40)
        $display("%s", failures.pop_front());
      else
        void'(failures.pop_front());
      if (failures_printed == 40)
        $display("ERROR further failures are counted but not printed");
    end
    if (errors >= 400)
      finish_run();
  end
end

task automatic note(input string message);
  $display("%s [%s] %s", now(), test, message);
endtask

// Some simulators stop at the first $error, so it is raised once, at the end.
task automatic finish_run();
  while (failures.size() != 0)
    $display("%s", failures.pop_front());
  $display("%s [%s] checked %0d report beats in %0d reports, sent %0d covariance beats", now(), test,
           rpt_accepted, reports_checked, cov_accepted);
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $error("%0d checks failed", errors);
    $display("BENCH FAIL");
  end
  $finish;
endtask

function automatic int unsigned name_hash(input string name);
  int unsigned hash = 32'h811C_9DC5;
  for (int i = 0; i < name.len(); i++)
    hash = (hash ^ name[i]) * 32'h0100_0193;
  return hash;
endfunction

// xorshift32, so that both simulators draw the same sequence for a seed
function automatic int unsigned random_word();
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 17;
  rng_state ^= rng_state << 5;
  return rng_state;
endfunction

function automatic int unsigned random_below(input int unsigned limit);
  return random_word() % limit;
endfunction

function automatic logic [255:0] random_beat();
  logic [255:0] value;
  int words = 8;
  for (int i = 0; i < words; i++)
    value = {random_word(), value[255:32]};
  return value;
endfunction

// About twice what each run needs, so that a hang ends early
function automatic real run_limit_ns(input string name);
  case (name)
    "workload":   return 800_000.0;
    "report_data": return 300_000.0;
    "crossing":   return 300_000.0;
    "buffers":    return 200_000.0;
    "gaps":       return 150_000.0;
    "registers":  return 60_000.0;
    "bus_rules":  return 30_000.0;
    default:      return 160_000.0;
  endcase
endfunction

// Loop bounds kept in a variable, so that loops around bus transfers stay
// loops in the compiled bench
int unsigned offsets = 4;
int unsigned held_cycles = 4;
int unsigned patterns = 6;
int unsigned size_codes = 8;
int unsigned unmapped_addresses = 9;
int unsigned landing_polls = 20;
int unsigned ready_polls = 40;

// Case files
localparam int INPUT_LINES = 8192;
localparam int REPORT_LINES = 2048;
localparam int META_WORDS = 128;
localparam int SEGMENT_WORDS = 12;

logic [259:0] case_input [INPUT_LINES];
logic [67:0] case_report [REPORT_LINES];
logic [31:0] case_meta [META_WORDS];
string case_name = "";
int case_segments = 0;

function automatic int segment_word(input int segment, input int index);
  return int'(case_meta[1 + SEGMENT_WORDS * segment + index]);
endfunction

function automatic bit segment_warm(input int segment);
  return segment_word(segment, 0) != 0;
endfunction

function automatic logic [31:0] segment_config(input int segment);
  return case_meta[1 + SEGMENT_WORDS * segment + 1];
endfunction

function automatic int segment_input_first(input int segment);
  return segment_word(segment, 2);
endfunction

function automatic int segment_input_count(input int segment);
  return segment_word(segment, 3);
endfunction

function automatic int segment_report_first(input int segment);
  return segment_word(segment, 4);
endfunction

function automatic int segment_report_count(input int segment);
  return segment_word(segment, 5);
endfunction

function automatic int segment_reports(input int segment);
  return segment_word(segment, 6);
endfunction

// Expected core counters at the end of a segment, in register order
// REPORT_COUNT, CROSSING_COUNT, MALFORMED_COUNT, WEAK_REF_COUNT, COLD_SEED_COUNT
function automatic logic [31:0] segment_counter(input int segment, input int index);
  return case_meta[1 + SEGMENT_WORDS * segment + 7 + index];
endfunction

task automatic load_case(input string name);
  int last_beats;
  for (int i = 0; i < META_WORDS; i++)
    case_meta[i] = '0;
  for (int i = 0; i < INPUT_LINES; i++)
    case_input[i] = 'x;
  for (int i = 0; i < REPORT_LINES; i++)
    case_report[i] = 'x;
  case_name = name;
  $readmemh({"tests/cases/", name, "/meta.hex"}, case_meta);
  $readmemh({"tests/cases/", name, "/input.hex"}, case_input);
  $readmemh({"tests/cases/", name, "/report.hex"}, case_report);
  case_segments = int'(case_meta[0]);
  if ($isunknown(case_meta[0]) || case_segments < 1 || case_segments > (META_WORDS - 1) / SEGMENT_WORDS) begin
    fail($sformatf("case %s: meta.hex missing or unreadable", name));
    case_segments = 0;
    return;
  end

  // Every line that a segment names must be present
  for (int s = 0; s < case_segments; s++) begin
    if (segment_input_first(s) + segment_input_count(s) > INPUT_LINES ||
        segment_report_first(s) + segment_report_count(s) > REPORT_LINES) begin
      fail($sformatf("case %s segment %0d: ranges exceed the bench's arrays", name, s));
      case_segments = 0;
      return;
    end
    if (segment_input_count(s) == 0)
      fail($sformatf("case %s segment %0d: no input lines", name, s));
    for (int i = segment_input_first(s); i < segment_input_first(s) + segment_input_count(s); i++)
      if ($isunknown(case_input[i]) || case_input[i][259:257] != 0) begin
        fail($sformatf("case %s: input.hex line %0d missing or malformed", name, i));
        break;
      end
    if (case_input[segment_input_first(s) + segment_input_count(s) - 1][256] !== 1'b1)
      fail($sformatf("case %s segment %0d: last input line has no cov_last", name, s));
    last_beats = 0;
    for (int i = segment_report_first(s); i < segment_report_first(s) + segment_report_count(s); i++) begin
      if ($isunknown(case_report[i]) || case_report[i][67:65] != 0) begin
        fail($sformatf("case %s: report.hex line %0d missing or malformed", name, i));
        break;
      end
      last_beats += int'(case_report[i][64]);
    end
    if (last_beats != segment_reports(s))
      fail($sformatf("case %s segment %0d: %0d report ends in report.hex, meta says %0d",
                     name, s, last_beats, segment_reports(s)));
  end
  note($sformatf("case %s: %0d segments", name, case_segments));
endtask
