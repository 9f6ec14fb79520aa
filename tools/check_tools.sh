#!/bin/bash
missing=0
for tool in signoff verilator openroad klayout gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]; then
  echo "missing kit: ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2"
  missing=1
fi
exit $missing
