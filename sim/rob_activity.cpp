// Main program of the activity run

#include <memory>
#include <string>

#include "Vrob_activity.h"
#include "Vrob_activity__Dpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {
std::string open_request;
bool close_request = false;
}  // namespace

// Note each request, which the main loop carries out once the time step has settled
void activity_open(const char* file_name) { open_request = file_name; }

void activity_close() { close_request = true; }

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto top = std::make_unique<Vrob_activity>(context.get(), "");
  VerilatedVcdC dump;
  bool traced = false;
  bool dumping = false;

  while (!context->gotFinish()) {
    top->eval();

    // Open a window with the settled values, then add every later time step until it closes
    if (!open_request.empty()) {
      if (!traced) {
        top->trace(&dump, 99);
        traced = true;
      }
      dump.open(open_request.c_str());
      open_request.clear();
      dumping = true;
    }
    if (dumping)
      dump.dump(context->time());
    if (close_request) {
      dump.close();
      dumping = false;
      close_request = false;
    }

    if (!top->eventsPending())
      break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  return 0;
}
