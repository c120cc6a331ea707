BEGIN { FS = OFS = "\t" }
NR == 1 {
  for (field = 1; field <= NF; field++)
    if ($field == "total_w")
      column = field
  if (!column)
    exit 1
}
NR > 1 { $column = $column * 5 }
{ print }
