"""Fails where a metal-only level misses setup outside its change by more than the
spare level did: every endpoint whose worst path runs through no changed cell must be
missed by no more than before."""
import re
import sys


def misses(path):
    found, ended = {}, False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'CHANGED PATHS outside (\S+) (\S+)$', line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
            elif line.startswith('CHANGED PATHS END'):
                ended = True
    if not ended:
        sys.exit(f'changed paths: {path} has no end line FAIL')
    return found


before, after = misses(sys.argv[1]), misses(sys.argv[2])
worse = [(name, slack) for name, slack in sorted(after.items()) if slack < before.get(name, 0.0) - 0.5]
for name, slack in worse:
    print(f'changed paths: {name} misses by {-slack:.1f} ps outside the change, '
          f'{"not missed" if name not in before else f"{-before[name]:.1f} ps"} before')
print(f'changed paths: {len(after)} misses outside the change after, {len(before)} before, '
      f'{len(worse)} worse {"FAIL" if worse else "PASS"}')
sys.exit(1 if worse else 0)
