#!/usr/bin/env python3
# Proof job of revision E's memories against C1

import argparse
import pathlib
import re
import sys
import tomllib

from gating_miter import interface, strip_checks

FORMAL = pathlib.Path(__file__).resolve().parent
MODELS = ["lmd_clock_gate_formal.sv", "lmd_sram_1p_256x32_formal.sv", "lmd_sram_1p_256x64_formal.sv",
          "e_sram_1p_512x32_formal.sv", "e_sram_1p_512x64_formal.sv"]


def fail(message):
    print(f"e_miter: {message}", file=sys.stderr)
    sys.exit(1)


def free_reset(text, name):
    # Reset the register to a value that the miter gives both copies
    text, count = re.subn(rf"^(\s*{name}\s*<=\s*)1'b0;", rf"\1free_reset_{name};", text, count=1, flags=re.M)
    text, declared = re.subn(rf"^(\s*)logic(\s+){name};", rf"\1logic\2{name};\n\1logic\2free_reset_{name};", text, count=1, flags=re.M)
    if count != 1 or declared != 1:
        fail(f"no reset of {name} found to free")
    return text


def stage(source, modules, suffix, out, keep_checks, edge, cut=(), freed=()):
    # Copy one revision's files with every module renamed to the copy's suffix
    names = []
    for name in modules:
        path = source / "rtl" / name
        if not path.exists():
            fail(f"{path} does not exist")
        names += re.findall(r"^module\s+(\w+)", path.read_text(), flags=re.M)
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    staged = []
    unfound = set(freed)
    for name in modules:
        text = (source / "rtl" / name).read_text()
        if name in cut:
            # Keep only the header, each output driven by the miter
            text = interface(text)
        elif keep_checks:
            # Keep the immediate assertions. The reader takes no concurrent
            # ones, and the miter states those again.
            text = re.sub(r"^[ \t]*assert\s+property\b.*?\);[ \t]*\n", "", text, flags=re.S | re.M)
        else:
            text = strip_checks(text)
        for register in freed:
            if re.search(rf"^\s*logic\s+{register};", text, flags=re.M):
                text = free_reset(text, register)
                unfound.discard(register)
        if edge:
            # Let asynchronous resets act only at a clock edge of their own
            # register, as in a simulation whose reset is low from time zero
            text = re.sub(r"\s+or\s+negedge\s+rst_n\b", "", text)
        target = out / f"{pathlib.Path(name).stem}_{suffix}.sv"
        target.write_text(pattern.sub(lambda match: f"{match.group(1)}_{suffix}", text))
        staged.append(target.name)
    if unfound:
        fail(f"no staged module keeps {', '.join(sorted(unfound))}")
    return staged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--proof", required=True)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--revision", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--reset-model", choices=["async", "edge"], default="async")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--mode", choices=["prove", "bmc"])
    args = parser.parse_args()

    spec = tomllib.loads(pathlib.Path(args.spec).read_text())
    if args.proof not in spec["proof"]:
        fail(f"no proof {args.proof} in {args.spec}")
    proof = spec["proof"][args.proof]
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    edge = args.reset_model == "edge"

    # Stage the models, the package and the copies
    for model in MODELS:
        (out / model).write_text((FORMAL / model).read_text())
    package = "lmd_pkg.sv"
    (out / package).write_text((args.reference / "rtl" / package).read_text())
    sources = [package] + MODELS
    # A module is cut only where both copies hold the same text, so that one
    # free result stands for both
    cut = proof.get("cut", [])
    if not set(cut) <= set(proof["modules"]):
        fail(f"{args.proof} cuts a module that it does not stage")
    for name in cut:
        if args.revision is None or (args.reference / "rtl" / name).read_text() != (args.revision / "rtl" / name).read_text():
            fail(f"{name} is cut but differs between the copies")
    freed = proof.get("free_reset", [])
    sources += stage(args.reference, proof["modules"], "c1", out, False, edge, cut, freed)
    if proof.get("kind", "miter") == "miter":
        if args.revision is None:
            fail(f"{args.proof} compares two copies and needs --revision")
        if (args.revision / "rtl" / package).read_text() != (out / package).read_text():
            fail("the two copies differ in lmd_pkg.sv")
        keep = proof.get("revision_checks", False)
        sources += stage(args.revision, proof.get("revision_modules", proof["modules"]), "e", out, keep, edge, cut, freed)

    template = proof["template"]
    (out / template).write_text((FORMAL / template).read_text())
    sources.append(template)
    top = proof["top"]

    # Drive the miter's clock from the proof's own steps. Case tables stay
    # logic, because a table lowered to a ROM is a memory whose contents the
    # induction step takes as free.
    wrapper = [f"// {top} proof top", "", f"module {top}_formal;", "", "    reg clk = 1'b0;", "",
               "    always @($global_clock) begin", "        clk <= !clk;", "    end", "",
               f"    {top} miter (.clk (clk));", "", "endmodule", ""]
    (out / f"{top}_formal.v").write_text("\n".join(wrapper))

    defines = "".join(f"-D FREE_RESET_{name.upper()} " for name in freed)
    depth = 2 * (args.depth or proof["depth"])
    engine = proof.get("engine", "smtbmc yices")
    mode = args.mode or proof.get("mode", "prove")
    sby = ["[options]", f"mode {mode}", f"depth {depth}", "multiclock on",
           f"timeout {proof.get('timeout', 1200)}", "",
           "[engines]", engine, "",
           "[script]", f"read_slang --no-proc {defines}--top {top} {' '.join(sources)}",
           f"read_verilog -formal {top}_formal.v", "proc -norom", f"prep -top {top}_formal", "",
           "[files]"] + sources + [f"{top}_formal.v"]
    (out / f"{top}.sby").write_text("\n".join(sby) + "\n")
    print(f"e_miter: {args.proof}, {len(sources)} files, {args.depth or proof['depth']} cycles, {args.reset_model} reset, {mode}")


if __name__ == "__main__":
    main()
