#!/usr/bin/env python3
"""Search of the edge hash's set folds that the spares can build (release 1.2).

A fold gives each of the six set bits one more bit of the 14-bit edge key (or none), the same
in every bank; the bank select stays. The search descends one set bit at a time: it tries every
key bit and none at each position, keeps any change that lowers the score, and repeats until no
change does. It starts from the two-bit fold (y[3] into bit 0, z[3] into bit 1) and from
random folds.

Score, lowest first: duplicates on the planes across each axis, then duplicates summed over
every compared workload, then the exclusive gates that the fold takes. Compared: the planes
across x, y and z at every offset, the bench workload (group 0), and the model's oblique planes
and spheres of seed 1234. Held out, reported and never scored: the oblique planes and spheres
of seed 77, and the off-centre spheres of the slice's cycle estimate.

It reads the patched model (make eco-tree writes it), so that every figure comes from the
model's own replay of the hash (Block.hash_replay) and gate count (fold_gates):

    python3 eco/fold_search.py --model build/eco/src/model --jobs 4
"""

import argparse
import importlib.util
import multiprocessing
import os
import random
import sys
import time

MODEL = None
COMPARED = []
HELD_OUT = []
KEY_BITS = 14


def load_model(folder):
    path = os.path.join(folder, "sxu_model.py")
    if not os.path.isfile(path):
        raise SystemExit("fold_search: no model at %s (run make eco-tree)" % path)
    sys.path.insert(0, folder)
    spec = importlib.util.spec_from_file_location("sxu_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    for name in ("SET_FOLD", "NO_FOLD", "FOLD_CANDIDATES", "fold_gates", "random_planes",
                 "random_spheres", "plane", "sphere", "Block", "bench_library", "read_table"):
        if not hasattr(model, name):
            raise SystemExit("fold_search: the model at %s has no %s: is it the patched model?"
                             % (path, name))
    return model


def workloads(model):
    table = model.read_table()
    axis = [(model.plane(a, step + fraction), 0) for a in range(3) for step in range(8)
            for fraction in (0.5, 0.25)]
    bench = [(samples, iso) for group, _, samples, iso, *_ in model.bench_library() if group == 0]
    compared = [
        ("axis planes", axis),
        ("bench workload", bench),
        ("oblique planes 1234", [(s, 0) for s in model.random_planes(1234, 100)]),
        ("spheres 1234", [(s, 0) for s in model.random_spheres(1234, 60)]),
    ]
    # the off-centre spheres of the slice's cycle estimate, drawn as the model's folds table draws them
    generator = random.Random(6)
    off_centre = []
    for _ in range(12):
        centre = tuple(round(generator.uniform(1.5, 6.5), 2) for _ in range(3))
        off_centre.append((model.sphere(centre, round(generator.uniform(1.6, 1.9), 2)), 0))
    held_out = [
        ("oblique planes 77", [(s, 0) for s in model.random_planes(77, 40)]),
        ("spheres 77", [(s, 0) for s in model.random_spheres(77, 30)]),
        ("off-centre spheres", off_centre),
    ]

    def blocks(kinds):
        return [(name, [model.Block(samples, iso, table) for samples, iso in items])
                for name, items in kinds]
    return blocks(compared), blocks(held_out)


def measure(fold, kinds):
    """Duplicates a block and the most keys in one set, for each workload kind."""
    figures = []
    for name, blocks in kinds:
        duplicates = 0
        most = 0
        for block in blocks:
            replay = block.hash_replay(fold)
            duplicates += replay["duplicates"]
            most = max(most, replay["most_keys"])
        figures.append((name, duplicates, len(blocks), most))
    return figures


def score(fold):
    figures = measure(fold, COMPARED)
    axis = figures[0][1]
    total = sum(duplicates for _, duplicates, _, _ in figures)
    return (axis, total, MODEL.fold_gates(fold)), figures


def start_fold(seed):
    if seed == 0:
        return (7, 11, None, None, None, None)
    generator = random.Random(seed)
    choices = list(range(-1, KEY_BITS))
    return tuple(None if bit < 0 else bit
                 for bit in (generator.choice(choices) for _ in range(6)))


def descend(seed):
    started = time.time()
    best = start_fold(seed)
    best_score, _ = score(best)
    steps = 0
    improved = True
    while improved:
        improved = False
        for position in range(6):
            for option in [None] + list(range(KEY_BITS)):
                if best[position] == option:
                    continue
                candidate = best[:position] + (option,) + best[position + 1:]
                candidate_score, _ = score(candidate)
                steps += 1
                if candidate_score < best_score:
                    best, best_score = candidate, candidate_score
                    improved = True
    return seed, start_fold(seed), best, best_score, steps, time.time() - started


def name_fold(fold):
    # the key is {d[1:0], z[3:0], y[3:0], x[3:0]}
    return "(%s)" % ", ".join("-" if bit is None else "%s[%d]" % ("xyzd"[bit // 4], bit % 4)
                              for bit in fold)


def line(label, fold):
    compared = measure(fold, COMPARED)
    held = measure(fold, HELD_OUT)
    cells = ["%s %.2f" % (name, duplicates / float(count)) for name, duplicates, count, _ in compared + held]
    most = max(most for _, _, _, most in compared + held)
    return "  %-50s %-36s gates %2d  %s  most keys %d  duplicates: compared %d, held out %d, all %d" % (
        label, name_fold(fold), MODEL.fold_gates(fold), "  ".join(cells), most,
        sum(f[1] for f in compared), sum(f[1] for f in held), sum(f[1] for f in compared + held))


def main():
    global MODEL, COMPARED, HELD_OUT
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--model", required=True, help="folder of the patched model")
    parser.add_argument("--starts", type=int, default=14, help="starts: the two-bit fold and random ones")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.starts < 1 or args.jobs < 1:
        parser.error("--starts and --jobs take 1 or more")

    MODEL = load_model(args.model)
    COMPARED, HELD_OUT = workloads(MODEL)
    for name, blocks in COMPARED + HELD_OUT:
        if not blocks:
            raise SystemExit("fold_search: workload '%s' has no blocks" % name)
    print("compared: %s; held out: %s" % (
        ", ".join("%s (%d)" % (n, len(b)) for n, b in COMPARED),
        ", ".join("%s (%d)" % (n, len(b)) for n, b in HELD_OUT)))
    print("score: duplicates on axis planes, duplicates over every compared workload, gates")

    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(descend, range(args.starts))
    results.sort(key=lambda result: (result[3], result[0]))
    print("Starts, best first:")
    for seed, start, best, best_score, steps, seconds in results:
        print("  start %2d %-36s -> %-36s score %s, %d folds tried, %.0f s" % (
            seed, name_fold(start), name_fold(best), best_score, steps, seconds))

    chosen = results[0][2]
    print("Duplicates a block (compared, then held out):")
    for label, fold in MODEL.FOLD_CANDIDATES:
        print(line(label, fold))
    print(line("best of this search", chosen))
    if tuple(chosen) == tuple(MODEL.SET_FOLD):
        print("the search's best fold is the model's SET_FOLD")
    else:
        print("the search's best fold differs from the model's SET_FOLD %s" % name_fold(MODEL.SET_FOLD))
    return 0


if __name__ == "__main__":
    sys.exit(main())
