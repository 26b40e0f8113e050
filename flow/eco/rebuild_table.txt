# Functions of the late kit update that keep no allowed size, rebuilt from
# allowed cells. Each gate is OUTPUT=CELL(PIN=NET,...): NET is a pin of the
# banned cell or an inner net (n1, n2) of the rebuild. Cells are named
# without their flavour suffix, which the rebuild takes from the banned cell.
A2O1A1I    n1=AO21x1(A1=A1,A2=A2,B=B)  Y=NAND2x1(A=n1,B=C)
A2O1A1O1I  n1=AO21x1(A1=A1,A2=A2,B=B)  Y=AOI21x1(A1=n1,A2=C,B=D)
AOI222     n1=AO22x1(A1=A1,A2=A2,B1=B1,B2=B2)  Y=AOI21x1(A1=C1,A2=C2,B=n1)
AOI31      n1=AND3x1(A=A1,B=A2,C=A3)  Y=NOR2x1(A=n1,B=B)
AOI311     n1=AND3x1(A=A1,B=A2,C=A3)  Y=NOR3x1(A=n1,B=B,C=C)
AOI32      n1=AO32x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2)  Y=INVx1(A=n1)
AOI321     n1=AO32x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2)  Y=NOR2x1(A=n1,B=C)
AOI322     n1=AO32x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2)  Y=AOI21x1(A1=C1,A2=C2,B=n1)
AOI33      n1=AND3x1(A=A1,B=A2,C=A3)  n2=AND3x1(A=B1,B=B2,C=B3)  Y=NOR2x1(A=n1,B=n2)
AOI331     n1=AO331x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C=C1)  Y=INVx1(A=n1)
AOI332     n1=AO332x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2)  Y=INVx1(A=n1)
AOI333     n1=AO333x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,C3=C3)  Y=INVx1(A=n1)
HA         CON=NAND2x1(A=A,B=B)  SN=XNOR2x2(A=A,B=B)
MAJI       n1=MAJx2(A=A,B=B,C=C)  Y=INVx1(A=n1)
NAND4      n1=AND4x1(A=A,B=B,C=C,D=D)  Y=INVx1(A=n1)
NAND5      n1=AND5x1(A=A,B=B,C=C,D=D,E=E)  Y=INVx1(A=n1)
NOR4       n1=OR4x1(A=A,B=B,C=C,D=D)  Y=INVx1(A=n1)
NOR5       n1=OR5x1(A=A,B=B,C=C,D=D,E=E)  Y=INVx1(A=n1)
O2A1O1I    n1=OA21x2(A1=A1,A2=A2,B=B)  Y=NOR2x1(A=n1,B=C)
OAI211     n1=OA211x2(A1=A1,A2=A2,B=B,C=C)  Y=INVx1(A=n1)
OAI221     n1=OA22x2(A1=A1,A2=A2,B1=B1,B2=B2)  Y=NAND2x1(A=n1,B=C)
OAI222     n1=OA222x2(A1=A1,A2=A2,B1=B1,B2=B2,C1=C1,C2=C2)  Y=INVx1(A=n1)
OAI31      n1=OR3x1(A=A1,B=A2,C=A3)  Y=NAND2x1(A=n1,B=B)
OAI311     n1=OR3x1(A=A1,B=A2,C=A3)  Y=NAND3x1(A=n1,B=B1,C=C1)
OAI32      n1=OR3x1(A=A1,B=A2,C=A3)  Y=OAI21x1(A1=B1,A2=B2,B=n1)
OAI321     n1=OR3x1(A=A1,B=A2,C=A3)  n2=OR2x2(A=B1,B=B2)  Y=NAND3x1(A=n1,B=n2,C=C)
OAI322     n1=OR3x1(A=A1,B=A2,C=A3)  n2=OA22x2(A1=B1,A2=B2,B1=C1,B2=C2)  Y=NAND2x1(A=n1,B=n2)
OAI33      n1=OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3)  Y=INVx1(A=n1)
OAI331     n1=OA331x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1)  Y=INVx1(A=n1)
OAI332     n1=OA332x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2)  Y=INVx1(A=n1)
OAI333     n1=OA333x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,C3=C3)  Y=INVx1(A=n1)
