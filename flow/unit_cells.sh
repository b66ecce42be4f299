#!/bin/sh
# Cells of a flat netlist by unit: the first level of each instance name.
awk '/^ *[A-Za-z][A-Za-z0-9_]* +\\?[^ (]+ *\(/ && $1 != "module" && $1 != "input" && $1 != "output" && $1 != "wire" {
  name = $2
  sub(/^\\/, "", name)
  unit = (index(name, ".") > 0) ? substr(name, 1, index(name, ".") - 1) : "(top level)"
  sub(/\[.*/, "", unit)
  count[unit]++
  total++
}
END {
  for (unit in count) printf "%-24s %7d\n", unit, count[unit]
  printf "%-24s %7d\n", "total", total
}' "$1" | sort
