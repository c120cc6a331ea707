/^\*NAME_MAP/ { in_map = 1 }
in_map && /^\*[0-9]+ / { name[$1] = $2 }
/^\*D_NET / {
  in_map = 0
  net = ($2 in name) ? name[$2] : $2
  dropping = (net ~ /g_bank\\?\[7\\?\]/)
}
dropping {
  if ($0 ~ /^\*END/) dropping = 0
  next
}
{ print }
