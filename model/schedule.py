"""Static modulo schedule of the 45 products of one filter update.

Products are issued in groups (all products of one sum leave the array in the same cycle).
Groups are placed greedily, earliest first, into a reservation table of NUM_MULT multipliers
by II = 48 / NUM_MULT cycles. Times are in core cycles relative to the slot strobe of the
update (tau = 0); the sample is offered at tau = 1.

Run as a script to print the schedules and write the SystemVerilog package:
    python3 model/schedule.py --write rtl/update_schedule_pkg.sv
"""

import argparse
import random
import sys

import sfm_model

CONFIGURATIONS = (4, 6, 8)
MEMORIES = ("st0", "st1", "cov0", "cov1", "cov2")
PRODUCT_LATENCY = 4
OFFER_TIME = 1
HARMONIC_READY = 4
STAGE_LIMIT = 16
GRID_PERIOD = 24
RECORD_PERIOD = 8
RECORD_LOAD_PHASE = 5
RECORD_EDGE_DELAY = 2

# group: products, dependencies (value names), extra cycles after the last dependency
GROUPS = (
    ("even", ("j2_cos2", "j4_cos4"), ("harmonic_row", "bessel_row")),
    ("odd", ("j1_sin1", "j3_sin3"), ("harmonic_row", "bessel_row")),
    ("even_slope", ("j2d_cos2", "j4d_cos4"), ("harmonic_row", "bessel_row")),
    ("odd_slope", ("j1d_sin1", "j3d_sin3"), ("harmonic_row", "bessel_row")),
    ("gain_a", ("even_cos", "odd_sin"), ("even", "odd", "sine_phase", "cosine_phase")),
    ("slope_phase", ("even_sin", "odd_cos"), ("even", "odd", "sine_phase", "cosine_phase")),
    ("slope_depth", ("evend_cos", "oddd_sin"), ("even_slope", "odd_slope", "sine_phase",
                                                "cosine_phase")),
    ("innovation", ("amp_gain",), ("gain_a", "state")),
    ("jacobian_phase", ("amp_phase",), ("slope_phase", "two_pi_a")),
    ("jacobian_depth", ("amp_depth",), ("slope_depth", "state")),
    ("cross0", ("ph00", "ph01", "ph02"), ("jacobian_phase", "jacobian_depth", "gain_a",
                                          "covariance")),
    ("cross1", ("ph10", "ph11", "ph12"), ("jacobian_phase", "jacobian_depth", "gain_a",
                                          "covariance")),
    ("cross2", ("ph20", "ph21", "ph22"), ("jacobian_phase", "jacobian_depth", "gain_a",
                                          "covariance")),
    ("variance", ("s0", "s1", "s2"), ("cross0", "cross1", "cross2")),
    ("correction0", ("newton0_error",), ("seed",)),
    ("reciprocal1", ("newton0_scale",), ("correction0",)),
    ("correction1", ("newton1_error",), ("reciprocal1", "mantissa")),
    ("reciprocal2", ("newton1_scale",), ("correction1",)),
    ("gain_raw", ("gain0", "gain1", "gain2"), ("reciprocal2",)),
    ("new_phase", ("update_phase",), ("gain", "innovation")),
    ("new_depth", ("update_depth",), ("gain", "innovation")),
    ("new_amplitude", ("update_amplitude",), ("gain", "innovation")),
    ("new_p00", ("cov00",), ("gain",)),
    ("new_p01", ("cov01",), ("gain",)),
    ("new_p02", ("cov02",), ("gain",)),
    ("new_p11", ("cov11",), ("gain",)),
    ("new_p12", ("cov12",), ("gain",)),
    ("new_p22", ("cov22",), ("gain",)),
)

# product order of the package (index = product number)
PRODUCTS = tuple(product for _, products, _ in GROUPS for product in products)

# operand owners: model, state or array (A operand 24 bits, B operand 18 bits)
OWNERS = {}
for _product in PRODUCTS[:17]:
    OWNERS[_product] = ("model", "model")
for _product in ("ph00", "ph01", "ph02", "ph10", "ph11", "ph12", "ph20", "ph21", "ph22"):
    OWNERS[_product] = ("state", "model")
for _product in ("s0", "s1", "s2"):
    OWNERS[_product] = ("array", "model")
for _product in ("newton0_error", "newton0_scale", "newton1_error", "newton1_scale",
                 "gain0", "gain1", "gain2"):
    OWNERS[_product] = ("array", "array")
for _product in ("update_phase", "update_depth", "update_amplitude"):
    OWNERS[_product] = ("model", "array")
for _product in ("cov00", "cov01", "cov02", "cov11", "cov12", "cov22"):
    OWNERS[_product] = ("array", "array")


def prefetch_times(ii):
    """Write times of the values read ahead of the slot, for an update interval ii."""
    read = 2 - ii
    return {
        "prefetch_read": read,
        "state": read + 3,
        "noise": read + 3,
        "covariance": read + 4,
        "two_pi_a": read + 4,
        "bessel_read": read + 4,
        "sine_read": read + 4,
        "cosine_read": read + 6,
        "bessel_row": read + 7,
        "sine_phase": read + 7,
        "cosine_phase": read + 9,
        "measurement": OFFER_TIME,
        "harmonic_row": HARMONIC_READY,
    }


class Schedule:

    def __init__(self, num_mult, trials=4000, seed=1):
        self.num_mult = num_mult
        self.ii = 48 // num_mult
        best = None
        generator = random.Random(seed)
        for trial in range(trials):
            jitter = [0.0] * len(GROUPS) if trial == 0 else [generator.random() * 12
                                                            for _ in GROUPS]
            try:
                self.build(jitter)
            except OverflowError:
                continue
            key = (self.offer_to_word0_worst, self.last_write,
                   sum(self.issue[p] for p in PRODUCTS))
            if best is None or key < best[0]:
                best = (key, jitter)
        if best is None:
            raise AssertionError("no schedule for NUM_MULT %d" % num_mult)
        self.build(best[1])

    def free(self, cycle):
        phase = cycle % self.ii
        return [m for m in range(self.num_mult) if (phase, m) not in self.table]

    def place(self, products, cycle):
        multipliers = self.free(cycle)
        for product, multiplier in zip(products, multipliers):
            self.table[(cycle % self.ii, multiplier)] = product
            self.issue[product] = cycle
            self.multiplier[product] = multiplier

    def heights(self):
        """Longest path from each group to the end of the update, in cycles."""
        height = {}
        for name, _, _ in reversed(GROUPS):
            users = [h for n, _, d in GROUPS for h in [height.get(n)] if name in d
                     or (name == "variance" and "seed" in d) or (name == "gain_raw" and "gain" in d)]
            height[name] = PRODUCT_LATENCY + max([u for u in users if u is not None], default=0)
        return height

    def build(self, jitter):
        """List scheduling cycle by cycle, higher groups first, on the modulo table."""
        self.table = {}
        self.issue = {}
        self.multiplier = {}
        self.write = dict(prefetch_times(self.ii))
        height = self.heights()
        priority = {name: height[name] + jitter[index] for index, (name, _, _) in enumerate(GROUPS)}
        waiting = [group for group in GROUPS]
        cycle = HARMONIC_READY
        while waiting:
            if cycle > 200:
                raise OverflowError
            ready = [g for g in waiting if all(d in self.write for d in g[2])
                     and max(self.write[d] for d in g[2]) <= cycle]
            ready.sort(key=lambda g: -priority[g[0]])
            for name, products, dependencies in ready:
                if len(self.free(cycle)) >= len(products):
                    self.place(products, cycle)
                    waiting.remove((name, products, dependencies))
                    arrival = cycle + PRODUCT_LATENCY
                    self.write[name] = arrival
                    if name == "variance":
                        self.write["mantissa"] = arrival + 1
                        self.write["seed"] = arrival + 2
                    if name == "gain_raw":
                        self.write["gain"] = arrival + 1
            cycle += 1
        self.check()
        self.write_back()

    def check(self):
        """No multiplier twice in one cycle modulo II, every product once."""
        seen = {}
        for product in PRODUCTS:
            key = (self.issue[product] % self.ii, self.multiplier[product])
            if key in seen:
                raise AssertionError("multiplier %d issued twice at phase %d: %s and %s"
                                     % (key[1], key[0], seen[key], product))
            seen[key] = product
        assert len(seen) == 45 <= self.num_mult * self.ii

    def memory_slot(self, earliest):
        """First cycle from earliest that avoids the read phase of the channel memories."""
        cycle = earliest
        while cycle % self.ii == self.write["prefetch_read"] % self.ii:
            cycle += 1
        return cycle

    def write_back(self):
        w = self.write
        w["st0_write"] = self.memory_slot(w["new_phase"] + 1)
        w["st1_write"] = self.memory_slot(max(w["new_depth"], w["new_amplitude"]) + 1)
        w["cov0_write"] = self.memory_slot(max(w["new_p00"], w["new_p01"]) + 1)
        w["cov1_write"] = self.memory_slot(max(w["new_p02"], w["new_p11"]) + 1)
        w["cov2_write"] = self.memory_slot(max(w["new_p12"], w["new_p22"]) + 1)
        last = max(w[m + "_write"] for m in MEMORIES)
        # updates whose write-back is not earlier than our prefetch read are a collision
        self.collision_window = (last - w["prefetch_read"]) // self.ii
        self.record_ready = w["new_phase"] + 1
        w["record"] = self.record_ready
        self.last_write = last
        self.stage_count = last // self.ii + 1
        if self.stage_count > STAGE_LIMIT:
            raise OverflowError
        self.align_grid()

    def align_grid(self):
        """Slot offset in the 24-cycle grid with the least worst wait for the record load.

        The record enters the queue at the end of cycle record_ready. Word 0 is staged at the end
        of a cycle whose grid phase is RECORD_LOAD_PHASE modulo 8 and loaded into the output
        register by the res_clk falling edge RECORD_EDGE_DELAY cycles later.
        """
        best = None
        for offset in range(self.ii):
            waits = []
            for slot in range(offset, GRID_PERIOD, self.ii):
                first = slot + self.record_ready + 1
                waits.append((RECORD_LOAD_PHASE - first) % RECORD_PERIOD)
            key = (max(waits), offset)
            if best is None or key < best[0]:
                best = (key, waits)
        (self.worst_wait, self.slot_offset), self.waits = best
        # from the start of the offer cycle to the res_clk edge that loads word 0
        base = self.record_ready + 1 + RECORD_EDGE_DELAY + 1 - OFFER_TIME
        self.offer_to_word0_worst = base + self.worst_wait
        self.offer_to_word0_best = base + min(self.waits)

    def report(self, out):
        out.write("NUM_MULT %d, II %d, slot offset %d, stages %d, collision window %d slots\n"
                  % (self.num_mult, self.ii, self.slot_offset, self.stage_count,
                     self.collision_window))
        for name, products, _ in GROUPS:
            cycle = self.issue[products[0]]
            out.write("  %-15s issue %3d  ready %3d  multipliers %s\n"
                      % (name, cycle, self.write[name],
                         ",".join(str(self.multiplier[p]) for p in products)))
        out.write("  writes %s, record ready %d\n"
                  % (", ".join("%s %d" % (m, self.write[m + "_write"]) for m in MEMORIES),
                     self.record_ready))
        out.write("  offer to word 0 edge: %d to %d cycles (record waits %s)\n"
                  % (self.offer_to_word0_best, self.offer_to_word0_worst, self.waits))
        sync = 5
        total = sync + self.ii + self.offer_to_word0_worst
        out.write("  budget: %d sync + %d slot wait + %d = %d of 96 (%d with one more waiting sample)\n"
                  % (sync, self.ii, self.offer_to_word0_worst, total, total + self.ii))
        out.write("  reservation table (phase: products by multiplier)\n")
        for phase in range(self.ii):
            row = [self.table.get((phase, m), "-") for m in range(self.num_mult)]
            out.write("    %2d: %s\n" % (phase, " ".join("%-16s" % p for p in row)))


VALUE_NAMES = (
    "prefetch_read", "state", "noise", "covariance", "two_pi_a", "bessel_read", "sine_read",
    "cosine_read", "bessel_row", "sine_phase", "cosine_phase", "measurement", "harmonic_row",
    "even", "odd", "even_slope", "odd_slope", "gain_a", "slope_phase", "slope_depth",
    "innovation", "jacobian_phase", "jacobian_depth", "cross0", "cross1", "cross2",
    "variance", "mantissa", "seed", "correction0", "reciprocal1", "correction1", "reciprocal2",
    "gain_raw", "gain", "new_phase", "new_depth", "new_amplitude", "new_p00", "new_p01",
    "new_p02", "new_p11", "new_p12", "new_p22", "st0_write", "st1_write", "cov0_write",
    "cov1_write", "cov2_write", "record",
)


def sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def package(schedules, command):
    lines = []
    lines.append("// Generated by %s; do not edit." % command)
    lines.append("package update_schedule_pkg;")
    lines.append("")
    lines.append("  // configurations: index 0, 1, 2 for NUM_MULT 4, 6, 8")
    lines.append("  localparam int CONFIGURATION_COUNT = %d;" % len(schedules))
    lines.append("  localparam int PRODUCT_COUNT = %d;" % len(PRODUCTS))
    lines.append("  localparam int PRODUCT_LATENCY = %d;" % PRODUCT_LATENCY)
    lines.append("  localparam int STAGE_LIMIT = %d;" % STAGE_LIMIT)
    lines.append("  localparam int GRID_PERIOD = %d;" % GRID_PERIOD)
    lines.append("  localparam int RECORD_LOAD_PHASE = %d;" % RECORD_LOAD_PHASE)
    lines.append("")
    lines.append("  // product numbers")
    for index, product in enumerate(PRODUCTS):
        lines.append("  localparam int P_%s = %d;" % (product.upper(), index))
    lines.append("")
    lines.append("  // value numbers (write times below)")
    for index, value in enumerate(VALUE_NAMES):
        lines.append("  localparam int V_%s = %d;" % (value.upper(), index))
    lines.append("  localparam int VALUE_COUNT = %d;" % len(VALUE_NAMES))
    lines.append("")
    lines.append("  // operand owners: 0 model_unit, 1 state_unit, 2 multiplier_array")
    lines.append("  localparam int OWNER_MODEL = 0;")
    lines.append("  localparam int OWNER_STATE = 1;")
    lines.append("  localparam int OWNER_ARRAY = 2;")
    codes = {"model": 0, "state": 1, "array": 2}
    lines.append("")
    def table_function(name, argument, rows, kind="int"):
        """A constant function with one case item per entry, which every reader evaluates."""
        lines.append("  function automatic %s %s(int configuration_index, int %s);" % (kind, name, argument))
        lines.append("    case (configuration_index)")
        for n, row in enumerate(rows):
            lines.append("      %d: case (%s)" % (n, argument))
            for index, value in enumerate(row):
                lines.append("        %d: return %s;" % (index, value))
            lines.append("        default: return 0;")
            lines.append("      endcase")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    def scalar_function(name, values):
        lines.append("  function automatic int %s(int configuration_index);" % name)
        lines.append("    case (configuration_index)")
        for n, value in enumerate(values):
            lines.append("      %d: return %d;" % (n, value))
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    scalar_function("num_mult_of", [s.num_mult for s in schedules])
    scalar_function("interval", [s.ii for s in schedules])
    scalar_function("slot_offset", [s.slot_offset for s in schedules])
    scalar_function("stage_count", [s.stage_count for s in schedules])
    scalar_function("collision_window", [s.collision_window for s in schedules])
    scalar_function("record_ready", [s.record_ready for s in schedules])
    lines.append("  // issue cycle of each product, relative to the slot strobe")
    table_function("issue_time", "product", [[s.issue[p] for p in PRODUCTS] for s in schedules])
    lines.append("  // multiplier of each product")
    table_function("multiplier_of", "product", [[s.multiplier[p] for p in PRODUCTS] for s in schedules])
    lines.append("  // cycle whose closing edge writes each value (its combinational form is valid in it)")
    table_function("write_time", "value", [[s.write[v] for v in VALUE_NAMES] for s in schedules])
    lines.append("  // operand owners")
    lines.append("  function automatic int owner_a(int product);")
    lines.append("    case (product)")
    for index, p in enumerate(PRODUCTS):
        lines.append("      %d: return %d;" % (index, codes[OWNERS[p][0]]))
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int owner_b(int product);")
    lines.append("    case (product)")
    for index, p in enumerate(PRODUCTS):
        lines.append("      %d: return %d;" % (index, codes[OWNERS[p][1]]))
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // reciprocal seed, round(2^39 / m) at the middle of each 1/32 step of m in [2^22, 2^23)")
    lines.append("  function automatic logic [17:0] seed(logic [4:0] index);")
    lines.append("    case (index)")
    for index, value in enumerate(sfm_model.SEED_TABLE):
        lines.append("      5'd%d: return 18'd%d;" % (index, value))
    lines.append("      default: return 18'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int configuration(int num_mult);")
    lines.append("    return num_mult == 4 ? 0 : num_mult == 6 ? 1 : 2;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // register of a value chain that holds the value of an update at a later cycle;")
    lines.append("  // -1 means the combinational value in its write cycle")
    lines.append("  function automatic int tap(int written, int used, int slot_interval);")
    lines.append("    return used == written ? -1 : (used - written - 1) / slot_interval;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // chain length that serves every use up to the last one")
    lines.append("  function automatic int depth(int written, int last_use, int slot_interval);")
    lines.append("    return last_use <= written ? 1 : (last_use - written - 1) / slot_interval + 1;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int maximum(int first, int second);")
    lines.append("    return first > second ? first : second;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // phase within the slot of a cycle relative to the slot strobe")
    lines.append("  function automatic int phase_of(int time_value, int slot_interval);")
    lines.append("    return ((time_value % slot_interval) + slot_interval) % slot_interval;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // stage of the update at a cycle relative to its slot strobe")
    lines.append("  function automatic int stage_of(int time_value, int slot_interval);")
    lines.append("    return (time_value - phase_of(time_value, slot_interval)) / slot_interval;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", help="write the SystemVerilog package to this path")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    schedules = [Schedule(n) for n in CONFIGURATIONS]
    if not arguments.quiet:
        for s in schedules:
            s.report(sys.stdout)
    if arguments.write:
        command = "python3 model/schedule.py --write %s" % arguments.write
        with open(arguments.write, "w") as handle:
            handle.write(package(schedules, command))
    return 0


if __name__ == "__main__":
    sys.exit(main())
