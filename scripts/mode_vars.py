import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("mode_vars: CONFIG MODE")
config_path, mode = sys.argv[1:]
with open(config_path, "rb") as handle:
    config = tomllib.load(handle)
modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
if len(modes) != 1:
    sys.exit(f"mode_vars: {config_path} has {len(modes)} modes named {mode}")
words = []
for name, value in modes[0].get("vars", {}).items():
    for word in (name, str(value)):
        if not word or any(char.isspace() or char in "{}[]$\\\";" for char in word):
            sys.exit(f"mode_vars: {name} = {value!r} in {config_path} is no plain word")
        words.append(word)
print(" ".join(words))
