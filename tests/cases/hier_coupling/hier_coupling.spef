*SPEF "ieee 1481-1999"
*DESIGN "hier_coupling"
*DATE "unspecified"
*VENDOR "dingwall-eco"
*PROGRAM "hand-written reference"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
in I
out O

*D_NET n1 3.0
*CONN
*I u1:Y O
*I m/u2:A I
*CAP
1 n1:1 2.0
2 u1:Y out:1 0.5
3 m/u2:A out:1 0.5
*RES
1 u1:Y n1:1 10.0
2 n1:1 m/u2:A 10.0
*END

*D_NET out 1.5
*CONN
*I m/u2:Y O
*P out O
*CAP
1 out:1 0.5
2 out:1 u1:Y 0.5
3 out:1 m/u2:A 0.5
*RES
1 m/u2:Y out:1 10.0
2 out:1 out 10.0
*END

*D_NET in 0.2
*CONN
*P in I
*I u1:A I
*CAP
1 in 0.2
*RES
1 in u1:A 5.0
*END
