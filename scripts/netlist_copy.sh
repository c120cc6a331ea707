# Sourced by the netlist checks. Copies a netlist into the run folder $out,
# writing a database's Verilog first, and prints the copy's path. Inputs are
# copied because the flow may rewrite them during a run.
verilog_of() {
  case $1 in
    *.odb)
      cp "$1" "$out/$2.odb"
      openroad -no_init -no_splash -exit \
        <(printf 'read_db %s\nwrite_verilog %s\n' "$out/$2.odb" "$out/$2.v") > "$out/$2.openroad.log" 2>&1
      rm "$out/$2.odb" ;;
    *) cp "$1" "$out/$2.v" ;;
  esac
  echo "$out/$2.v"
}
