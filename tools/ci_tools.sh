# Tools that the landing checks need, besides the open ones
for tool in gatesyn laypnr eqcheck poppy; do
  command -v "$tool" >/dev/null 2>&1 || { echo "missing tool: $tool"; exit 1; }
done
