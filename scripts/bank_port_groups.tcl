# Port groups of wsb_bank on the spine-to-bank hop: group, direction, ports
set hop_port_groups {
  ingest      in  {ing_*}
  drain       in  {drn_valid drn_last drn_index[*] drn_old[*]}
  drain       out {rsp_* drn_bad}
  completion  in  {cmp_valid cmp_index[*]}
  completion  out {tag_* cmp_drop}
  staged      out {stg_*}
  done        in  {dne_*}
  acknowledge in  {ack_valid ack_index[*]}
  acknowledge out {ack_ok ack_err}
}
