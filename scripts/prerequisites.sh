#!/usr/bin/env bash
# Usage: prerequisites.sh [--command NAME]... [--path PATH]... [--script INTERPRETER:SCRIPT]...
set -uo pipefail

commands=()
paths=()
declare -A scripts_of=()
while [ $# -gt 0 ]; do
  case $1 in
    --command) commands+=("$2"); shift 2 ;;
    --path) paths+=("$2"); shift 2 ;;
    --script) scripts_of[${2%%:*}]="${scripts_of[${2%%:*}]:-} ${2#*:}"; shift 2 ;;
    *) echo "prerequisites: unknown argument $1"; exit 2 ;;
  esac
done

# An empty list means that a make include was lost, not that nothing is needed.
if [ "${#commands[@]}" -eq 0 ] || [ "${#paths[@]}" -eq 0 ] || [ "${#scripts_of[@]}" -eq 0 ]; then
  echo "prerequisites: FAIL, a list of commands, paths or scripts is empty"
  exit 2
fi

missing=0

for name in "${commands[@]}"; do
  if ! command -v "${name}" > /dev/null; then
    echo "MISSING command ${name}"
    missing=$((missing + 1))
  fi
done

for path in "${paths[@]}"; do
  if [ ! -e "${path}" ]; then
    echo "MISSING path ${path}"
    missing=$((missing + 1))
  fi
done

# Each script's imports, wherever they stand in it, are loaded under the interpreter that runs it,
# with the script's folder first on the path as when it runs.
read -r -d '' load_imports <<'EOF'
import ast
import importlib
import os
import sys

missing = 0
for script in sys.argv[1:]:
    try:
        with open(script) as stream:
            tree = ast.parse(stream.read(), script)
    except (OSError, SyntaxError) as error:
        print(f"MISSING script {script} under {sys.executable}: {type(error).__name__}: {error}")
        missing += 1
        continue
    modules = set()
    names = set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            modules.update(alias.name for alias in node.names)
        elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module != "__future__":
            modules.add(node.module)
            names.update((node.module, alias.name) for alias in node.names)
    sys.path.insert(0, os.path.dirname(os.path.abspath(script)))
    loaded = {}
    for module in sorted(modules):
        try:
            loaded[module] = importlib.import_module(module)
        except Exception as error:
            print(f"MISSING module {module} for {script} under {sys.executable}: {type(error).__name__}: {error}")
            missing += 1
    for module, name in sorted(names):
        if module not in loaded or hasattr(loaded[module], name):
            continue
        try:
            importlib.import_module(f"{module}.{name}")
        except Exception as error:
            print(f"MISSING name {name} of {module} for {script} under {sys.executable}: {type(error).__name__}: {error}")
            missing += 1
    sys.path.pop(0)
sys.exit(1 if missing else 0)
EOF

for interpreter in "${!scripts_of[@]}"; do
  if ! command -v "${interpreter}" > /dev/null; then
    echo "MISSING interpreter ${interpreter} for${scripts_of[${interpreter}]}"
    missing=$((missing + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 120 "${interpreter}" -B -c "${load_imports}" ${scripts_of[${interpreter}]}
  status=$?
  if [ "${status}" -ne 0 ]; then
    [ "${status}" -eq 1 ] || echo "MISSING imports of${scripts_of[${interpreter}]}: ${interpreter} ended with status ${status}"
    missing=$((missing + 1))
  fi
done

script_count=$(echo ${scripts_of[*]} | wc -w)
summary="${#commands[@]} commands, ${#paths[@]} paths, ${script_count} scripts under ${#scripts_of[@]} interpreters"
if [ "${missing}" -gt 0 ]; then
  echo "prerequisites: FAIL, ${summary}, missing as listed above"
  exit 1
fi
echo "prerequisites: PASS, ${summary}, all present"
