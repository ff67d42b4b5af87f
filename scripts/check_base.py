import hashlib
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import figure, main_guard, verdict

CHECK = "base"


def main():
    def_path, record = sys.argv[1], sys.argv[2]
    with open(record) as file:
        recorded = re.findall(r"SHA-256 of (?:the|its) final DEF is ``([0-9a-f]{64})``", file.read())
    if len(recorded) != 1:
        raise RuntimeError(f"{record} gives {len(recorded)} checksums of the final DEF")
    digest = hashlib.sha256()
    with open(def_path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    built = digest.hexdigest()
    figure("base_def_sha256", built)
    figure("base_def_sha256_recorded", recorded[0])
    failures = [] if built == recorded[0] else [f"{def_path} is not the recorded final layout of {record}"]
    verdict(CHECK, failures)


main_guard(CHECK, main)
