#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vdfe_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static void stop(const std::string& message) {
  std::fprintf(stderr, "power_main: %s\n", message.c_str());
  std::exit(2);
}

static std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string argument = context.commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  if (argument.rfind(prefix, 0) != 0)
    return "";
  return argument.substr(prefix.size());
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vdfe_tb> top{new Vdfe_tb{context.get()}};
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());

  // activity from time zero up to +saif_end_ns, so that two runs give a window by difference
  const std::string file = plusarg(*context, "saif_file");
  const std::string end_text = plusarg(*context, "saif_end_ns");
  if (file.empty() != end_text.empty())
    stop("+saif_file and +saif_end_ns go together");
  uint64_t end = 0;
  std::unique_ptr<VerilatedSaifC> saif;
  if (!file.empty()) {
    char* rest = nullptr;
    const double end_ns = std::strtod(end_text.c_str(), &rest);
    if (*rest != '\0' || !(end_ns > 0.0))
      stop("unreadable +saif_end_ns=" + end_text);
    end = static_cast<uint64_t>(std::llround(end_ns * units_per_ns));
    saif.reset(new VerilatedSaifC);
    top->trace(saif.get(), 99);
    saif->open(file.c_str());
  }

  bool traced = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();

    if (saif && !traced) {
      saif->dump(now);
      if (now == end) {
        saif->close();
        traced = true;
        std::printf("POWER activity from 0 to %.3f ns written to %s\n", now / units_per_ns, file.c_str());
      }
    }

    if (!top->eventsPending())
      break;
    uint64_t next = top->nextTimeSlot();
    if (saif && !traced && end > now && end < next)
      next = end;
    context->time(next);
  }

  top->final();
  if (!context->gotFinish())
    stop("the bench ran out of events without $finish");
  if (saif && !traced)
    stop("the run ended before +saif_end_ns=" + end_text);
  return 0;
}
