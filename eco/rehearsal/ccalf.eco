# Rehearsal: filter 3 leaves the Cr decision after the first pass
#
# candidate[2] loads nonzero[2] && !(comp && pass > 1). The registers have QN
# alone, so the keep term is comp/QN || (pass[1]/QN && pass[2]/QN && pass[3]/QN).

# Spare cells
spare first_pass ao u_decide.u_select.candidate[2]$_DFF_P_ "pass[1] and pass[2] low"
spare keep       ao u_decide.u_select.candidate[2]$_DFF_P_ "Cb, or pass[3:1] low"
spare offer      ao u_decide.u_select.candidate[2]$_DFF_P_ "nonzero[2] and keep"

# Pass 1 decode
connect first_pass/A1 u_decide.pass[1]$_DFF_P_/QN
connect first_pass/A2 u_decide.pass[2]$_DFF_P_/QN

# Keep filter 3 in Cb and in the first Cr pass
connect keep/A1 first_pass/Y
connect keep/A2 u_decide.pass[3]$_DFF_P_/QN
connect keep/B1 u_decide.comp$_DFFE_PP_/QN
connect keep/B2 u_decide.comp$_DFFE_PP_/QN

# Gate the register's next state
connect offer/A1 u_decide.u_select.candidate[2]$_DFF_P_/D
connect offer/A2 keep/Y
connect u_decide.u_select.candidate[2]$_DFF_P_/D offer/Y
