#!/usr/bin/env python3
"""Each sign-off configuration includes its own release's locked limits file, and no other.

The stand-in for one item of sign-off's lock check (README, Open items): that item asks every
configuration of a design to include every locked limits file of the design's name, which no
configuration can do once a release (4.0) has limits of its own with another clock period.

A configuration of design NAME is a file NAME.toml under signoff/ (the tree, release 1.0) or under
eco/RELEASE/, for each NAME that has a limits file NAME.limits.toml. Its release's limits file is
eco/RELEASE/NAME.limits.toml where the release has one, else the tree's signoff/NAME.limits.toml.
The configuration must include exactly that limits file, the file must exist, and the configuration
must keep the design's name. Every limits file must be included by at least one configuration.
Whether the limits files equal the locked ones is sign-off's own lock comparison, not this check.
"""
import argparse
import sys
import tomllib
from pathlib import Path

LIMITS_SUFFIX = ".limits.toml"


def included(config):
    value = config.get("include", [])
    return [value] if isinstance(value, str) else list(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="the project's root (default: here)")
    arguments = parser.parse_args()
    root = Path(arguments.root)

    limits_files = sorted(str(path.relative_to(root)) for folder in ["signoff", "eco"]
                          for path in (root / folder).rglob("*" + LIMITS_SUFFIX))
    names = sorted({Path(path).name[:-len(LIMITS_SUFFIX)] for path in limits_files})
    if not names:
        print("limits includes: no limits file found under signoff/ or eco/")
        return 1

    configurations = []
    for name in names:
        tree = root / "signoff" / f"{name}.toml"
        if tree.is_file():
            configurations.append((None, name, tree))
        for path in sorted((root / "eco").glob(f"*/{name}.toml")):
            configurations.append((path.parent.name, name, path))

    failures = []
    used = set()
    for release, name, path in configurations:
        relative = str(path.relative_to(root))
        own = f"eco/{release}/{name}{LIMITS_SUFFIX}" if release else None
        expected = own if own and (root / own).is_file() else f"signoff/{name}{LIMITS_SUFFIX}"
        try:
            config = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            failures.append(f"{relative} cannot be read: {error}")
            continue
        limits = [item for item in included(config) if item.endswith(LIMITS_SUFFIX)]
        used.update(limits)
        if limits != [expected]:
            failures.append(f"{relative} includes {', '.join(limits) or 'no limits file'}, "
                            f"not exactly its release's limits {expected}")
        elif not (root / expected).is_file():
            failures.append(f"{relative} includes {expected}, which does not exist")
        if config.get("name", name) != name:
            failures.append(f"{relative} is named {config.get('name')!r}, not {name!r}")
        if not any(failure.startswith(relative + " ") for failure in failures):
            print(f"pass {relative}: includes {expected}")

    for path in limits_files:
        if path not in used:
            failures.append(f"{path} is included by no configuration")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"limits includes: {len(configurations)} configurations, {len(limits_files)} limits files, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
