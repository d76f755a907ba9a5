"""Usage: python3 tests/cases/model_compare_fault.py --depth N TRACE...

Exits 0 only when every planted fault of the model fails the trace compare on
a response, grant or command in some run in which the clean model has no
mismatch on those ports.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pothole_model as reference  # noqa: E402
import trace_compare  # noqa: E402


class HighIndexTie(reference.Model):
    def pick_winner(self, back, candidates):
        winner = None
        for index in sorted(candidates, reverse=True):
            key = self.pick_key(back, index)
            if winner is None or key > winner[1]:
                winner = (index, key)
        return winner


class UncappedGrantOrder(reference.Model):
    def grant_order_key(self, number, klass, prio, shift):
        waiting = self.lists[number][klass]
        return (0, prio[klass] + min(15, waiting.wait >> shift[klass]), waiting.wait, -klass)


class UncappedClassRank(reference.Model):
    def class_rank(self, back, prio, shift):
        ranked = sorted(range(reference.CLASSES),
                        key=lambda klass: (prio[klass] + min(15, back.starve[klass] >> shift[klass]), -klass))
        rank = [0] * reference.CLASSES
        for position, klass in enumerate(ranked):
            rank[klass] = position
        return rank


class SecondCopyLogged(reference.Model):
    def tag_busy(self, tag):
        return False


FAULTS = [("picker tie to the higher index", HighIndexTie),
          ("grant order without capped lists", UncappedGrantOrder),
          ("class rank without capped classes", UncappedClassRank),
          ("second copy of a tag logged", SecondCopyLogged)]


def port_mismatches(mismatches):
    return [mismatch for mismatch in mismatches if mismatch[1] != "ready"]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("traces", nargs="+")
    arguments = parser.parse_args(argv[1:])
    clean_runs = []
    for path in arguments.traces:
        _, clean, _ = trace_compare.compare(path, arguments.depth)
        if port_mismatches(clean):
            print(f"skip {os.path.basename(path)}: the clean model has {len(port_mismatches(clean))} mismatches")
        else:
            clean_runs.append(path)
    missed = 0
    for name, model_class in FAULTS:
        for path in clean_runs:
            _, faulty, _ = trace_compare.compare(path, arguments.depth, model_class)
            found = port_mismatches(faulty)
            if found:
                edge, port, expected, seen = found[0]
                print(f"caught {name} in {os.path.splitext(os.path.basename(path))[0]}: {len(found)} mismatches, "
                      f"first at edge {edge} {port}: model {expected}, RTL {seen}")
                break
        else:
            print(f"FAIL {name} passed the compare on every run")
            missed += 1
    if missed:
        return 1
    print(f"PASS {len(FAULTS)} of {len(FAULTS)} planted faults fail the compare")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
