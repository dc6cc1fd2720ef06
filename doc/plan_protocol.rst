The protocol models of the command handshake and of the update walk, what they leave out and their results are described here.
