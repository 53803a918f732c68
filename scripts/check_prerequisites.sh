#!/bin/sh
# Prerequisite check

python=python3
programs=""
modules=""

# Read the lists
while [ $# -gt 0 ]; do
  case $1 in
    --python) python=$2 ;;
    --program) programs="$programs $2" ;;
    --module) modules="$modules $2" ;;
    *) echo "check_prerequisites: unknown option $1"; exit 2 ;;
  esac
  [ $# -ge 2 ] || { echo "check_prerequisites: $1 needs a value"; exit 2; }
  shift 2
done

missing=0
found=0

# Find each program
for program in $programs; do
  if command -v "$program" > /dev/null 2>&1; then
    found=$((found + 1))
  else
    echo "check_prerequisites: FAIL, no program $program"
    missing=$((missing + 1))
  fi
done

# Import each module in the interpreter that the scripts run in. A module counts as present only
# if its import succeeds, since a package can be there while a library that it loads is not.
interpreter=$("$python" -c 'import sys; print(sys.executable)' 2> /dev/null)
if [ -z "$interpreter" ]; then
  echo "check_prerequisites: FAIL, no Python interpreter $python, so no module was checked"
  missing=$((missing + 1))
else
  echo "check_prerequisites: Python modules of $python ($interpreter)"
  for module in $modules; do
    if "$python" -c 'import importlib, sys; importlib.import_module(sys.argv[1])' "$module" > /dev/null 2>&1; then
      found=$((found + 1))
    else
      echo "check_prerequisites: FAIL, no Python module $module in $interpreter"
      missing=$((missing + 1))
    fi
  done
fi

if [ $missing -gt 0 ]; then
  echo "check_prerequisites: FAIL, $missing missing, $found found; see Installing in README.md"
  exit 1
fi
echo "check_prerequisites: PASS, $found programs and Python modules found"
