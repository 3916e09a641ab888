#!/usr/bin/env python3
"""One field of a level's design description, as words for make or the flow."""
import argparse
import json
import os
import sys

SRAM_PREFIX = "RM_IHPSG13_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="designs/LEVEL.json")
    parser.add_argument("field", choices=("top", "srams", "blocks", "defines"))
    args = parser.parse_args()
    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        sys.exit(f"design_info: {args.design}: {error}")

    macros = design.get("macros") or []
    if args.field == "top":
        if not design.get("top"):
            sys.exit(f"design_info: {args.design} names no top module")
        words = [design["top"]]
    elif args.field == "srams":
        # The kit's SRAM macros; every other macro is a hardened block
        words = [name for name in macros if name.startswith(SRAM_PREFIX)]
    elif args.field == "blocks":
        words = [name for name in macros if not name.startswith(SRAM_PREFIX)]
    else:
        words = [f"{name}={value}" for name, value in (design.get("defines") or {}).items()]
    print(" ".join(words))


if __name__ == "__main__":
    main()
