"""scripts/check_tools.sh and its place in scripts/release.sh and .ci/run."""
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_tools.sh")
TABLE = os.path.join(ROOT, "scripts", "tools.txt")


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def checked_targets(text):
    calls = re.findall(r"scripts/check_tools\.sh ([a-z ,-]+)", text)
    assert len(calls) == 1, calls
    return calls[0].split()


def path_without(tmp_path, name):
    """A folder of links to every program on PATH except name."""
    folder = tmp_path / "bin"
    folder.mkdir()
    for directory in os.environ["PATH"].split(os.pathsep):
        if not os.path.isdir(directory):
            continue
        for entry in sorted(os.listdir(directory)):
            if entry != name and not (folder / entry).exists():
                (folder / entry).symlink_to(os.path.join(directory, entry))
    return str(folder)


def checkout_copy(tmp_path, table=None):
    """release.sh and the check in a folder of their own, so that a failed check starts no real stage."""
    tree = tmp_path / "tree"
    (tree / "scripts").mkdir(parents=True)
    (tree / "build").mkdir()
    for name in ("release.sh", "check_tools.sh"):
        shutil.copy2(os.path.join(ROOT, "scripts", name), tree / "scripts" / name)
    if table is None:
        shutil.copy2(TABLE, tree / "scripts" / "tools.txt")
    else:
        (tree / "scripts" / "tools.txt").write_text(table)
    return tree


def run_check(tree, *targets, path=None):
    environment = dict(os.environ, PATH=path or os.environ["PATH"])
    return subprocess.run([str(tree / "scripts" / "check_tools.sh"), *targets], cwd=tree, env=environment,
                          capture_output=True, text=True, timeout=60)


# release and ci run the check on exactly the targets they run

def test_release_checks_every_stage():
    text = read("scripts/release.sh")
    stages = set(re.findall(r"\bstage [a-z-]+ make ([a-z-]+)", text))
    assert stages == {"synth", "pnr-seeds", "gate", "long", "coverage", "icarus", "model"}
    assert set(checked_targets(text)) == stages | {"release"}


def test_ci_checks_every_target_of_make_ci():
    makefile = read("Makefile")
    rules = dict(re.findall(r"^([.a-zA-Z-]+):[ \t]*([^=\n]*)$", makefile, re.M))
    phony = set(rules[".PHONY"].split())
    targets = []
    for target in rules["ci"].split():
        prerequisites = rules.get(target, "").split()
        grouping = prerequisites and all(name in phony for name in prerequisites)
        targets += prerequisites if grouping else [target]
    assert "test-pins" in targets and "mutants" in targets
    assert set(checked_targets(read(".ci/run"))) == set(targets)


def test_ci_installs_the_apt_packages_of_the_table():
    assert "$3 == \"apt\" {print $4}' scripts/tools.txt" in read(".ci/run")


# the release stops at once without rumur

def test_release_stops_before_any_stage_without_rumur(tmp_path):
    tree = checkout_copy(tmp_path)
    environment = dict(os.environ, PATH=path_without(tmp_path, "rumur"))
    start = time.monotonic()
    result = subprocess.run(["sh", "scripts/release.sh", "3 5 1 4", "3"], cwd=tree, env=environment,
                            capture_output=True, text=True, timeout=120)
    seconds = time.monotonic() - start
    assert result.returncode != 0
    assert seconds < 30
    assert result.stdout == ""
    assert result.stderr.splitlines() == [
        "check_tools: missing rumur (make model). .ci/run installs it with apt-get install rumur.",
        "check_tools: 1 missing, 18 found, nothing run",
        "release: stopped before any stage, see the missing tools above",
    ]
    assert os.listdir(tree / "build") == []


def test_release_tools_found_with_full_path(tmp_path):
    tree = checkout_copy(tmp_path)
    targets = checked_targets(read("scripts/release.sh"))
    result = run_check(tree, *targets)
    assert result.returncode == 0, result.stderr
    assert result.stderr == ""
    assert result.stdout.startswith("check_tools: all 19 tools found for make release ")


def test_ci_tools_found_with_full_path(tmp_path):
    tree = checkout_copy(tmp_path)
    result = run_check(tree, *checked_targets(read(".ci/run")))
    assert result.returncode == 0, result.stderr
    assert "check_tools: all " in result.stdout


# each kind of entry, and input the check cannot use

def test_each_kind_of_missing_entry_is_named(tmp_path):
    table = ("kob_no_such_program          lint,model  apt  kob-program\n"
             "python:kob_no_such_module    lint        pip  kob-module\n"
             "/kob/no/such/file.vh         model       -    yosys\n"
             "sh                           lint        apt  dash\n"
             "kob_other_program            synth       apt  other\n")
    result = run_check(checkout_copy(tmp_path, table), "lint", "model")
    assert result.returncode == 1
    assert result.stdout == ""
    assert result.stderr.splitlines() == [
        "check_tools: missing kob_no_such_program (make lint, make model). "
        ".ci/run installs it with apt-get install kob-program.",
        "check_tools: missing python:kob_no_such_module (make lint). "
        ".ci/run installs it with python3 -m pip install kob-module, or apt-get install python3-kob-module.",
        "check_tools: missing /kob/no/such/file.vh (make model). "
        ".ci/run does not install yosys, which must already be on PATH.",
        "check_tools: 3 missing, 1 found, nothing run",
    ]


def test_unknown_target_fails(tmp_path):
    result = run_check(checkout_copy(tmp_path), "synth", "no-such-target")
    assert result.returncode == 1
    assert "lists no tool for make no-such-target" in result.stderr


def test_short_table_line_fails(tmp_path):
    with open(TABLE) as handle:
        table = handle.read() + "rumur model apt\n"
    result = run_check(checkout_copy(tmp_path, table), "model")
    assert result.returncode == 1
    assert "cannot read line" in result.stderr


def test_unknown_source_fails(tmp_path):
    result = run_check(checkout_copy(tmp_path, "rumur model brew rumur\n"), "model")
    assert result.returncode == 1
    assert "unknown source 'brew'" in result.stderr


def test_no_target_is_a_usage_error(tmp_path):
    result = run_check(checkout_copy(tmp_path))
    assert result.returncode == 2
