{"runs": ["+test=drained"]}
