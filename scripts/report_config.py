import sys
import tomllib


def tcl_list(words):
    return "{" + " ".join("{" + word + "}" for word in words) + "}"


# included files add to the lists, as the sign-off reads them
def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    configs = [config]
    for included in [includes] if isinstance(includes, str) else includes:
        configs += load(included)
    return configs


configs = load(sys.argv[1])
for config in configs:
    for entry in config.get("timing", {}).get("macro_pin", []):
        print("macro_pin", tcl_list(entry["name"]))
for config in configs:
    for entry in config.get("crossing", []):
        print("crossing", entry["scheme"], tcl_list(entry.get("from", [])), tcl_list(entry.get("to", [])),
              tcl_list(entry.get("modes", [])))
