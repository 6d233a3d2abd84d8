"""Print the functional mode's variables of a sign-off configuration as NAME=VALUE."""

import sys
import tomllib

path = sys.argv[1]
with open(path, "rb") as handle:
    config = tomllib.load(handle)

modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
variables = modes[0].get("vars", {}) if modes else {}
if not variables:
    sys.exit(f"grade_vars: {path} has no functional mode with variables")

print(" ".join(f"{name}={value}" for name, value in variables.items()))
