#!/usr/bin/env python3
# Keep one instance's signals of a dump

import sys


def main():
    if len(sys.argv) != 4:
        print(f"usage: {sys.argv[0]} IN.vcd OUT.vcd SCOPE (as a/b/c)", file=sys.stderr)
        return 2
    source, target, scope = sys.argv[1], sys.argv[2], sys.argv[3].split("/")
    stack = []
    kept = set()
    with open(source) as dump, open(target, "w") as out:
        # Copy the header, with the scopes on the way to the instance and all below it
        for line in dump:
            words = line.split()
            if not words:
                continue
            on_path = stack[:len(scope)] == scope or scope[:len(stack)] == stack
            if words[0] == "$scope":
                stack.append(words[2])
                if stack[:len(scope)] == scope or scope[:len(stack)] == stack:
                    out.write(line)
            elif words[0] == "$upscope":
                if on_path:
                    out.write(line)
                stack.pop()
            elif words[0] == "$var":
                if stack[:len(scope)] == scope:
                    kept.add(words[3])
                    out.write(line)
            elif words[0] in ("$timescale", "$enddefinitions"):
                out.write(line)
                if words[0] == "$enddefinitions":
                    break
        if not kept:
            print(f"vcd scope: no signal under {sys.argv[3]} in {source}")
            return 1

        # Copy the times and the changes of the kept signals
        for line in dump:
            head = line[0]
            if head == "#":
                out.write(line)
            elif head in "01xzXZ":
                if line[1:].rstrip() in kept:
                    out.write(line)
            elif head in "bBrR":
                if line.split()[1] in kept:
                    out.write(line)
    print(f"vcd scope: {len(kept)} signals under {sys.argv[3]} kept from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
