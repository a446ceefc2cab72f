#!/bin/sh
# usage: scripts/check_tools.sh TARGET...
# fails, naming each missing tool and how .ci/run provides it, unless every program, python module
# and file that scripts/tools.txt lists for the given make targets is there
set -u
table=$(dirname "$0")/tools.txt
[ $# -gt 0 ] || { echo "usage: $0 TARGET..." >&2; exit 2; }
[ -r "$table" ] || { echo "check_tools: cannot read $table" >&2; exit 1; }

# every target must be listed, so that a new stage cannot go unchecked
for target in "$@"; do
    if ! grep -v '^#' "$table" | awk '{print "," $2 ","}' | grep -q ",$target,"; then
        echo "check_tools: $table lists no tool for make $target" >&2
        exit 1
    fi
done

found=0
missing=0
number=0
while read -r name targets source package extra; do
    number=$((number + 1))
    case $name in ""|"#"*) continue ;; esac
    if [ -z "$package" ] || [ -n "$extra" ]; then
        echo "check_tools: cannot read line $number of $table" >&2
        exit 1
    fi
    case $source in
        apt) how=".ci/run installs it with apt-get install $package" ;;
        pip) how=".ci/run installs it with python3 -m pip install $package, or apt-get install python3-$package" ;;
        -) how=".ci/run does not install $package, which must already be on PATH" ;;
        *) echo "check_tools: unknown source '$source' on line $number of $table" >&2; exit 1 ;;
    esac

    used=""
    for target in "$@"; do
        case ",$targets," in *",$target,"*) used="$used, make $target" ;; esac
    done
    [ -n "$used" ] || continue

    case $name in
        python:*) python3 -c "import ${name#python:}" < /dev/null > /dev/null 2>&1 ;;
        /*) [ -r "$name" ] ;;
        *) command -v "$name" > /dev/null 2>&1 ;;
    esac
    if [ $? -eq 0 ]; then
        found=$((found + 1))
    else
        missing=$((missing + 1))
        echo "check_tools: missing $name (${used#, }). $how." >&2
    fi
done < "$table"

if [ $missing -gt 0 ]; then
    echo "check_tools: $missing missing, $found found, nothing run" >&2
    exit 1
fi
echo "check_tools: all $found tools found for make $*"
