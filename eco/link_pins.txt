# Link pins on the south edge, west to east, in the link controller's order
out_data[0]
out_data[1]
out_data[2]
out_data[3]
out_data[4]
out_data[5]
out_data[6]
out_data[7]
out_data[8]
out_data[9]
out_data[10]
out_data[11]
out_data[12]
out_data[13]
out_data[14]
out_data[15]
out_data[16]
out_data[17]
out_data[18]
out_data[19]
out_data[20]
out_data[21]
out_data[22]
out_data[23]
out_data[24]
out_data[25]
out_data[26]
out_data[27]
out_data[28]
out_data[29]
out_data[30]
out_data[31]
out_data[32]
out_data[33]
out_data[34]
out_data[35]
out_data[36]
out_data[37]
out_data[38]
out_data[39]
out_data[40]
out_data[41]
out_data[42]
out_data[43]
out_data[44]
out_data[45]
out_data[46]
out_data[47]
out_valid
out_ready
