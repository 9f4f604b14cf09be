#!/usr/bin/env python3
# =============================================================================
# check_walk.py: fixed-point walk against the exact rational walk
# =============================================================================

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vtu_model as vm

# Margin allowed where the two walks part, in units of 2^-12 voxel. The fixed
# part covers the truncations in setup. The part per voxel of ray length from
# the origin (along the major axis) covers the truncation of the reciprocal,
# one unit in about 2^12 / |d'|, which can move two crossings apart by up to
# 2 units per voxel of that length.
TOL_BASE = 8
TOL_RATE = 2

UNIT = Fraction(1, 1 << vm.FRAC_BITS)


# =============================================================================
# Test volumes and rays
# =============================================================================

def sub_brick_volume(rng, size, density):
    """Occupancy at 2x2x2 granularity: every cell of a sub-brick alike."""
    memory = vm.MemoryImage()
    config = vm.Config(0, vm.DEPTH_MAX, 0, size)
    for bx in range(size[0]):
        for by in range(size[1]):
            for bz in range(size[2]):
                occupancy = 0
                for sub in range(64):
                    if rng.random() < density:
                        sx, sy, sz = sub & 3, (sub >> 2) & 3, sub >> 4
                        for corner in range(8):
                            x = 2 * sx + (corner & 1)
                            y = 2 * sy + ((corner >> 1) & 1)
                            z = 2 * sz + (corner >> 2)
                            occupancy |= 1 << vm.cell_index(x, y, z)
                values = [rng.randrange(1, 256) for _ in range(512)]
                memory.write_brick(vm.brick_address(config, (bx, by, bz)), vm.Brick(occupancy, values))
    return memory, config


def random_direction(rng):
    direction = []
    for _ in range(3):
        pick = rng.random()
        if pick < 0.12:
            direction.append(0.0 if rng.random() < 0.5 else -0.0)
        else:
            magnitude = rng.uniform(2 ** -7, 1.0)
            direction.append(magnitude if rng.random() < 0.5 else -magnitude)
    if all(abs(d) == 0 for d in direction):
        direction[rng.randrange(3)] = rng.choice([1.0, -1.0])
    scale = 2.0 ** rng.randint(-20, 20)
    return [d * scale for d in direction]


def tie_direction(rng):
    """Equal magnitudes on two or three axes, so rays pass through edges and corners."""
    while True:
        direction = [rng.choice([0.0, 1.0, 1.0, 0.5]) * rng.choice([1, -1]) for _ in range(3)]
        magnitudes = sorted(abs(d) for d in direction if d)
        if len(magnitudes) >= 2 and magnitudes[-1] == magnitudes[-2]:
            scale = 2.0 ** rng.randint(-6, 6)
            return [d * scale for d in direction]


def random_ray(rng, config, ties):
    """Aimed at a point of the volume, from inside or outside it."""
    cells = config.cells
    direction = tie_direction(rng) if ties else random_direction(rng)
    scale = max(abs(d) for d in direction)
    unit = [d / scale for d in direction]
    if ties:
        target = [rng.randint(0, 4 * c) / 4 for c in cells]
        back = rng.randint(-16, 48) / 4
    else:
        target = [rng.uniform(0, c) for c in cells]
        back = rng.uniform(-4, 40)
    origin = [target[a] - back * unit[a] for a in range(3)]
    t_min = 0.0 if rng.random() < 0.7 else rng.uniform(-20, 20)
    t_max = float("inf") if rng.random() < 0.6 else t_min + rng.uniform(0, 80)
    bits = [vm.f32_bits(v) for v in origin + direction]
    return vm.encode_ray(bits[0:3], bits[3:6], vm.f32_bits(t_min / scale),
                         vm.f32_bits(t_max / scale), 0)


# =============================================================================
# Comparison
# =============================================================================

def separation(event_a, event_b, direction):
    """Position margin between two exact events, in voxels.

    An event is (time, axis) or (time, "t") for an interval bound. Two plane
    events are separated by the shift of both planes that swaps their order.
    """
    (time_a, axis_a), (time_b, axis_b) = event_a, event_b
    gap = abs(time_a - time_b)
    speeds = [abs(direction[a]) for a in (axis_a, axis_b) if a != "t"]
    if not speeds:
        return Fraction(0)
    if len(speeds) == 1:
        return gap * speeds[0]
    return gap * speeds[0] * speeds[1] / (speeds[0] + speeds[1])


def exact_end(exact):
    return (exact.t_exit, exact.exit_src)


def first_difference(fixed_cells, exact_cells):
    for index in range(min(len(fixed_cells), len(exact_cells))):
        if fixed_cells[index] != exact_cells[index]:
            return index
    if len(fixed_cells) != len(exact_cells):
        return min(len(fixed_cells), len(exact_cells))
    return None


def compare_ray(data, config, memory, tie_high=False, stale=False):
    """Returns (status, margin in 2^-12 units, ray length in voxels) for one ray.

    status is "match", "rounding" (parted within the tolerance), "rule" (both
    walks meet the same exact tie and part, so the fixed walk broke the tie
    or face rule), "far" (parted beyond the tolerance) or "lane" (the lane
    walk differs from the fine walk, which has no tolerance).
    """
    exact = vm.exact_walk(data, config)
    setup = vm.setup_ray(data, config)
    if exact is None:
        nan = isinstance(setup, vm.SetupRetire) and setup.kind == "nan"
        return ("match" if nan else "far"), 0.0, 0.0

    volume = vm.VolumeView(memory, config)
    if isinstance(setup, vm.SetupRetire):
        fixed_cells, trace = [], []
    else:
        fine = vm.walk_reference(setup, volume, tie_high=tie_high, record=True)
        lane = vm.walk_hardware(setup, volume, tie_high=tie_high, stale=stale)
        expected = [c for c in fine.visited if volume.cell(c)[0].sub_occupied(volume.cell(c)[1])]
        if lane.visited != expected:
            return "lane", 0.0, 0.0
        fixed_cells, trace = fine.visited, fine.trace

    index = first_difference(fixed_cells, exact.cells)
    if index is None:
        return "match", 0.0, 0.0

    direction = exact.direction
    speed = max(abs(d) for d in direction)

    # entry cell or interval
    if index == 0:
        if exact.t_enter is None:
            return "far", 0.0, 0.0
        length = float(abs(exact.t_enter) * speed)
        if not exact.cells or not fixed_cells:
            margin = separation((exact.t_enter, exact.enter_src), exact_end(exact), direction)
            return classify(margin, length, False)
        margin = Fraction(0)
        on_plane = False
        for a in range(3):
            if fixed_cells[0][a] != exact.cells[0][a]:
                plane = max(fixed_cells[0][a], exact.cells[0][a])
                position = exact.origin[a] + exact.t_enter * direction[a]
                margin = max(margin, abs(position - plane))
                on_plane |= setup.position[a] == plane << vm.FRAC_BITS
        return classify(margin, length, margin == 0 and on_plane)

    # next event after the last common cell
    common = exact.cells[index - 1]
    times = vm.exact_crossings(exact.origin, direction, common)
    exact_axis = min((t, a) for a, t in enumerate(times) if t is not None)[1]
    exact_event = (times[exact_axis], exact_axis)
    if index == len(exact.cells):
        exact_event = min(exact_event, exact_end(exact), key=lambda e: e[0])

    fixed_tie = False
    if index < len(fixed_cells):
        fixed_axis = next(a for a in range(3) if fixed_cells[index][a] != common[a])
        fixed_event = (times[fixed_axis], fixed_axis)
        tnext, _ = trace[index - 1]
        fixed_tie = index < len(exact.cells) and tnext[fixed_axis] == tnext[exact_axis]
    else:
        fixed_event = exact_end(exact)
    margin = separation(exact_event, fixed_event, direction)
    exact_tie = margin == 0 and "t" not in (fixed_event[1], exact_event[1])
    length = float(abs(exact_event[0]) * speed)
    return classify(margin, length, fixed_tie and exact_tie)


def classify(margin, length, broken_rule):
    units = float(margin / UNIT)
    if broken_rule:
        return "rule", units, length
    if units <= TOL_BASE + TOL_RATE * length:
        return "rounding", units, length
    return "far", units, length


# =============================================================================
# Main
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="compare the lane walk with the exact walk")
    parser.add_argument("--rays", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=4)
    parser.add_argument("--break", dest="fault", choices=["ties", "stale"],
                        help="run with a known fault to see the check fail")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    counts = {"match": 0, "rounding": 0, "rule": 0, "far": 0, "lane": 0}
    largest = (0.0, 0.0)
    steepest = (0.0, 0.0)
    walked = 0
    examples = []
    volumes = 12
    for batch in range(volumes):
        size = tuple(rng.randint(1, 4) for _ in range(3))
        memory, config = sub_brick_volume(rng, size, rng.choice([0.1, 0.3, 0.5, 0.8]))
        for number in range(args.rays // volumes):
            data = random_ray(rng, config, ties=number % 4 == 0)
            exact = vm.exact_walk(data, config)
            walked += len(exact.cells) if exact else 0
            status, units, length = compare_ray(data, config, memory,
                                                tie_high=args.fault == "ties",
                                                stale=args.fault == "stale")
            counts[status] += 1
            if status == "rounding":
                largest = max(largest, (units, length))
                if length > 0:
                    steepest = max(steepest, ((units - TOL_BASE) / length, length))
            elif status != "match" and len(examples) < 5:
                examples.append(f"  {status}: size {size} ray {data:072x} "
                                f"margin {units:.2f} at length {length:.1f}")

    total = sum(counts.values())
    print(f"rays {total}, exact cells {walked}: " +
          ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"largest tolerated margin {largest[0]:.2f} units of 2^-12 at length {largest[1]:.1f} voxels")
    print(f"largest margin above {TOL_BASE} per voxel of length {steepest[0]:.3f} "
          f"(limit {TOL_RATE})")
    for line in examples:
        print(line)
    failed = counts["rule"] + counts["far"] + counts["lane"]
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
