// Simulation main that writes one VCD of the block per traced span of the workload
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vheron_gru_tb.h"

namespace {

struct Span {
  std::string name;
  uint64_t from;
  uint64_t to;
};

[[noreturn]] void stop(const std::string& message) {
  std::fprintf(stderr, "trace_windows: %s\n", message.c_str());
  std::exit(2);
}

std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  if (match.empty())
    stop("+" + name + "= is missing");
  return match.substr(name.size() + 2);
}

// +power_spans=START_NS:END_NS,... in time order. Each span is traced from
// the falling edge half a period before START_NS to the one before END_NS,
// where the bench drives its inputs, so that it holds exactly
// END_NS - START_NS clock cycles with both edges of each.
std::vector<Span> parse_spans(const std::string& text, uint64_t ns, uint64_t half_period) {
  std::vector<Span> spans;
  std::stringstream list(text);
  std::string item;
  while (std::getline(list, item, ',')) {
    unsigned long long start = 0;
    unsigned long long end = 0;
    char tail = 0;
    if (std::sscanf(item.c_str(), "%llu:%llu%c", &start, &end, &tail) != 2)
      stop("cannot read span '" + item + "'");
    if (start * ns < half_period || end <= start)
      stop("span '" + item + "' is empty or starts before the first cycle");
    Span span;
    span.name = std::to_string(start) + "_" + std::to_string(end);
    span.from = start * ns - half_period;
    span.to = end * ns - half_period;
    if (!spans.empty() && span.from < spans.back().to)
      stop("span '" + item + "' overlaps the one before it");
    spans.push_back(span);
  }
  if (spans.empty())
    stop("no spans in +power_spans");
  return spans;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vheron_gru_tb>(context.get(), "");

  // Time in simulation precision units
  uint64_t ns = 1;
  for (int exponent = context->timeprecision(); exponent < -9; exponent++)
    ns *= 10;
  const double period_ns = std::atof(plusarg(context.get(), "period_ns").c_str());
  const uint64_t half_period = static_cast<uint64_t>(period_ns * ns / 2.0 + 0.5);
  if (half_period == 0 || half_period * 2 != static_cast<uint64_t>(period_ns * ns + 0.5))
    stop("+period_ns must be an even number of time steps");

  // Without spans the run only gives the bench's windows
  std::vector<Span> spans;
  std::string folder;
  std::string scope;
  if (context->commandArgsPlusMatch("power_spans")[0]) {
    spans = parse_spans(plusarg(context.get(), "power_spans"), ns, half_period);
    folder = plusarg(context.get(), "power_dir");
    scope = plusarg(context.get(), "power_scope");
  }

  size_t next = 0;
  std::unique_ptr<VerilatedVcdC> trace;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();

    if (trace) {
      trace->dump(now);
      if (now == spans[next].to) {
        trace->close();
        trace.reset();
        next++;
      }
    }

    if (!trace && next < spans.size() && now == spans[next].from) {
      trace = std::make_unique<VerilatedVcdC>();
      top->trace(trace.get(), 99);
      // The scope and the cell instances below it, whose pins the VCD reader maps
      trace->dumpvars(2, scope);
      const std::string path = folder + "/" + spans[next].name + ".vcd";
      trace->open(path.c_str());
      if (!trace->isOpen())
        stop("cannot write " + path);
      trace->dump(now);
    }

    if (!top->eventsPending())
      break;
    uint64_t step = top->nextTimeSlot();
    if (next < spans.size()) {
      const uint64_t edge = trace ? spans[next].to : spans[next].from;
      if (now < edge && step > edge)
        step = edge;
    }
    context->time(step);
  }
  top->final();

  if (trace)
    stop("the run ended inside span " + spans[next].name);
  if (next < spans.size())
    stop("the run ended before span " + spans[next].name);
  return 0;
}
